Release notes
=============

Release 1.2
-----------

Release 1.2 adds the read-only register ``SLIPS`` (0x2C), which gives the
number of groups of the last complete pass whose slip deleted an output
(DELETED) and inserted one (INSERTED), each saturating at 255. PASS_DONE now
waits until the counts are final, and is raised in cycle ``G + 25`` of a
pass with the decoder always ready (7,398 for a full sector; release 1.1
raised it in cycle 7,395). ``PASS_CYCLES`` is unchanged. The interface
description states every rule, and its ``rst_cfg_n`` row now names the
registers that are held in ``clk_core`` and keep their values.

The change is a functional ECO on release 1.1's routed database (run record
018): the RTL, model, case and bench changes are ``eco/slips.patch``, the
patched RTL is synthesized with the frozen script, and ``eco/eco.tcl``
copies the changed cones into the base database. Release 1.1's scripts and
RTL are unchanged, and ``make`` still rebuilds its database.

Release 1.2 is **not signed off**. The fourth attempt of record 018 (373
cells added, 153 removed, 4 resized in place, none moved, 841 nets
rerouted) passed LVS, clocks, frozen, placement and grid, but missed setup
at SS by 52.6 ps, and its netlist lost the new PASS_DONE event (``equiv`` on
``u_ctrl.evt_level[2]``, ``gatesim`` on every run). The sixth attempt, with
the cone comparison corrected and ``pass_complete`` in a bank of its own,
meets setup (+26.7 ps at SS) but misses hold at FF by 6.8 ps in the ECO
stage's timing, and has had no sign-off run. No ``--record`` or
``--release`` run of the ECO configuration is committed.

Open items of release 1.2
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - the PASS_DONE event on the ECO netlist (attempt 4)
     - ``equiv`` differs at ``u_ctrl.evt_level[2]``; PASS_DONE never rises
       in gate-level simulation
     - the cone comparison judged the events gate's enable unchanged; fixed
       for attempt 6, whose netlist has not been checked yet
   * - setup at SS, func mode (attempt 4)
     - -52.6 ps on ``u_ctrl.state[2]`` to the enable of
       ``u_ctrl.u_gate_sequencer``
     - ``pass_complete`` had joined the sequencer bank; it has a bank of its
       own from attempt 6, which meets setup at SS by 26.7 ps
   * - hold at FF (attempt 6)
     - -6.8 ps in the ECO stage's timing after two repair rounds
     - the second round's hold repair added no cell; not yet analysed
   * - ``make signoff`` from a clean checkout
     - not run for release 1.2
     - record 017 rebuilt the base from a clean clone, and record 018 lists
       the commands of every ECO figure
   * - ``--release`` run of the ECO configuration
     - not run
     - the setup miss is open, so the release bars cannot pass
   * - hand-off views
     - not written for release 1.2
     - the ECO database is not signed off; release 1.1's views stand
   * - unit checks on the patched RTL
     - not run with the patched bench
     - ``make unit-checks`` reads the frozen bench, whose ``axi`` run
       expects 0x2C to be unmapped; its other 11 runs passed on the patched
       RTL of the first attempt
   * - surviving mutants
     - 1 of 30 and 4 of 20 in the patched design's default draw (29 of 30
       and 16 of 20 caught, the bars pass); coverage 99.8% of lines and
       99.5% of branches
     - all in logic that release 1.1 already had; no mutant of the draw
       falls in the new logic, which four broken copies of the patched RTL
       tested instead (testbench guide of the patch)
   * - size against the plan
     - 39,837 standard cells (attempt 4) against about 48,000 instances
     - as for release 1.1

Release 1.1
-----------

Release 1.1 of ``datr`` is the final routed database of run record 016,
built by ``make signoff`` in a clean checkout of commit ``985abba`` (RTL
frozen at ``7eafe88``), with its hand-off views (``make views``, see the
hand-off description). Every figure in the README and the integration notes
comes from that run. It changes from release 1.0 only in the post-route
stage's balance of ``scan_clk``, which now meets the 350 ps insertion limit
at every corner (340.6 ps at SS, was 354.5 ps).

``make signoff`` ended with SIGNOFF PASS from the sign-off run and every own
script passing, and ``signoff run signoff/datr.toml --release`` on the same
database ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run applies the release bars, under which an open item in
``signoff/pending`` would fail; ``signoff/pending`` is empty.

Open items of release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - hold margin at FF
     - +0.6 ps on a scan segment (shift mode), +1.3 ps on ``clk_core``
       (functional mode)
     - met at every mode and corner; the post-route repair's 5 ps margin on
       the flow's extraction was not reached on every endpoint, and no
       further ECO round was run
   * - surviving mutants
     - 5 of 30 and 20 in each of the two sign-off draws (the bars pass)
     - seven are caught only by ``make unit-checks``, which looks inside the
       design; three are proved equivalent (testbench guide, "Surviving
       mutants"); both now run in CI
   * - size against the plan
     - 39,617 standard cells against about 48,000 instances
     - the units synthesize smaller than estimated, and P = 5 is the top of
       the accepted range (specification, "Planned size")
   * - DRC coverage
     - 94 of 468 windows
     - sign-off's deck runs on a drawn sample of windows by default

Every timing and power figure that touches the SRAM macros rests on their
typical-only Liberty and is an estimate.

Release 1.0
-----------

Superseded by release 1.1.

Release 1.0 of ``datr`` is the final routed database of run record 015,
built by the flow scripts of commit ``03fc978`` from the RTL frozen at
``7eafe88`` and judged with the bench and constraints of commit
``3aed036``, with its hand-off views (``make views``, see the hand-off
description). Every figure in the README and the integration notes comes
from that run.

``signoff run signoff/datr.toml --release`` on ``build/datr/final.odb`` and
``final.gds`` ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run applies the release bars, under which an open item in
``signoff/pending`` would fail; ``signoff/pending`` holds no sign-off item. The project's own clock report is not part of
that run.

Open items of release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``scan_clk`` insertion delay at SS (``make clock-report``)
     - 354.5 ps against 350 ps, skew 65.9 ps
     - the post-route balance delays scan_clk into clk_core's mux by one
       buffer to reach the small clk_dec tree's mean, and clk_core holds the
       latest register (run record 015); review finding DR6 stays a miss
   * - surviving mutants
     - 5 of 30 and 20 in each of the two sign-off draws (the bars pass)
     - seven are caught only by ``make unit-checks``, which looks inside the
       design; three are proved equivalent (testbench guide, "Surviving
       mutants")
   * - size against the plan
     - 39,620 standard cells against about 48,000 instances
     - the units synthesize smaller than estimated, and P = 5 is the top of
       the accepted range (specification, "Planned size")
   * - rebuild from a clean checkout
     - not run for this release
     - ``make signoff`` takes about three hours; record 015 lists the
       commands that made each figure

Every timing and power figure that touches the SRAM macros rests on their
typical-only Liberty and is an estimate.
