Release notes
=============

Release 2.0.1
-------------

Release 2.0.1 has release 2.0's RTL, ports, registers, outline, pins, macro
places and grid. What changes is the shift-mode constraints and the
database built from them.

* The shift-mode SDC holds ``scan_en`` at 1 on each of its loads but the
  clock gates' ``SE`` and ``ENA`` pins. Release 2.0's file held the port,
  and OpenSTA passes no clock edge through an ICG whose ``SE`` or ``ENA``
  is held at 1, so its resolved ``datr_shift.sdc`` timed hold at 259 cell
  pins at SS against 7,716 in func mode, without a warning. In shift mode
  ``scan_en`` now carries the scan budget to the gate pins. The check of
  each resolved SDC counts the timed hold endpoints against func mode.
* A last repair stage runs on the routed database after the post-route
  stage. It moves the scan-out gates' enable behind the ``scan_en`` port
  buffer, repairs slew, repairs hold to the 16 ps margin again and routes
  every net anew (DR29).
* The database is a rebuild on another machine, and differs from release
  2.0's from the tree stage on (DR26), so every hand-off view is written
  again. Take all of them in place of release 2.0's.

Release 2.0.1's database is that of run record 021 (``final.def`` MD5
``e099c5aa06d956fbbfdbe027d63482e6``). ``make signoff THREADS=8`` in a
clean clone of ``70525a6`` built it through the post-route stage. In the
working checkout, with the files of ``aeafb31``, ``make fix``, ``make gds
views`` and ``make signoff`` (each ``THREADS=8``) then ran the last repair
stage, fill, GDS, the views, sign-off and every own script on that build
folder. A single ``make signoff`` of ``aeafb31`` from an empty build folder
was not run. Sign-off ended with ``SIGNOFF PASS datr: 29 passed``, every own
script passed, and ``signoff run signoff/datr.toml --release`` after it
ended with ``SIGNOFF PASS datr: 29 passed``. Its hand-off views are the ones to integrate.

Open items of release 2.0.1
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - hold at FF
     - +8.0 ps (func), +9.6 ps (shift), against a repair margin of 16 ps
     - met; the last repair stage's own timing read +15.9 ps at FF on the
       same wires, and the difference from sign-off was not analysed
   * - repeatable rebuild
     - the tree stage mirrored 13,365 cells in both runs on this machine
       and 13,366 in both runs of release 2.0
     - ``optimize_mirroring`` orders nets of equal length by address
       (DR26); release 2.0's database could not be built again here
   * - one-run rebuild
     - not run
     - the database was built in two steps (see above); a single ``make
       signoff`` of ``aeafb31`` from an empty build folder was not run
   * - ``scan_en`` loads on the port's net
     - 16 scan-out gates, and a new flip-flop's ``SE`` in the functional
       ECO stage
     - the stitch stage and ``eco/eco.tcl`` still hang them there, and the
       last repair stage moves them behind the port buffer
   * - sign-off's ``clock_skew_ns`` figure
     - 78.1 ps
     - sign-off sets no bar on it; how it differs from the clock report's
       figure per domain (60.2 ps) was not analysed
   * - DRC coverage
     - 94 of the die's 468 windows
     - sign-off's deck runs on a drawn sample of windows by default, and no
       other draw was run on this database
   * - metal-only fix from the spares
     - not tried
     - DR20 is covered only by the fix that follows release 2.0
   * - surviving mutants
     - 1 of 30 and 4 of 20
     - listed in ``tb/README.rst``

Release 2.0
-----------

Release 2.0 is a full-layer revision. Its RTL is release 1.1's with the
``SLIPS`` change of release 1.2 folded in, so the ports, registers and
behaviour are release 1.2's (``SLIPS`` at 0x2C, PASS_DONE in cycle
``G + 25``). The flow runs in full on the new netlist on release 1.1's
outline, pins, macro places and grid, which the floorplan check compares
with a listing taken from release 1.1. The layout gains 51 spare clusters
(1,071 cells, 116.7 um2) for later fixes in M1 to M7 alone, the chains are
stitched again (16 of 376 to 377 flip-flops, the spares at their ends), and
hold is repaired to a margin of 16 ps.

Release 2.0's database is that of run B of run record 020 (``final.def``
MD5 ``10d91e6717ae17f6a662bc2f18d38912``), built by ``make signoff
THREADS=8`` in a clean clone of commit ``22300b6`` with an empty build
folder. That run ended with ``SIGNOFF PASS datr: 28 passed`` (``lock`` not
applicable in the clone) and every own script passing, the spare report
included. ``signoff run signoff/datr.toml --release`` after it, in the
working checkout at the same commit on run B's build folder, ended with
``SIGNOFF PASS datr: 29 passed`` (``lock`` included). Its hand-off views
were the ones to integrate until release 2.0.1.

A first clean-checkout run, of ``4fb86a5`` (run A), passed sign-off but
failed the clock report: ``scan_clk`` insertion was 351.4 ps at SS against
350 ps. Its tree stage had mirrored one cell more than the working run of
record 019, whose database had 349.6 ps there (DR26). The post-route stage
of ``22300b6`` also takes out the leaf buffers of small late gated trees
(DR27), which brought that figure to 339.3 ps. Record 019's database
and its ``--record`` rows stay as the first complete database of release
2.0; run B's figures lie within sign-off's 2% of them (``record`` passed).

Releases 1.1 and 1.2 are rebuilt from commit ``5c39ea8``: ``make gds``
gives release 1.1 (``final.def`` MD5 ``8911a58e621b9da7902f5ae11e3fc1bf``)
and ``make eco-layout`` gives release 1.2 on it (``build/eco/final.def``
MD5 ``ddbef612be5b90a519114cf844c58423``). The head no longer carries the
``SLIPS`` patch, its sign-off configuration or its frozen table. Their
hand-off views stay valid until the integrators take release 2.0's.

Open items of release 2.0
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``scan_clk`` insertion at SS
     - 339.3 ps against 350 ps (``clk_core`` skew 61.0 ps against 80 ps)
     - met; run A, before the post-route stage took out the late gated
       trees' leaves, had 351.4 ps
   * - repeatable rebuild
     - the tree stage's repair step mirrored 13,366 cells in both
       clean-checkout runs and 13,365 in record 019's working run
     - ``optimize_mirroring`` orders nets of equal length by address
       (DR26); a rebuild can differ from release 2.0's ``final.def`` from
       that stage on
   * - hold at FF
     - +2.1 ps (func), +8.7 ps (shift), against a repair margin of 16 ps
     - met; the final route took 13.9 ps from the repaired figures
   * - sign-off's ``clock_skew_ns`` figure
     - 80.1 ps
     - sign-off sets no bar on it; how it differs from the clock report's
       figure per domain (61.0 ps) was not analysed
   * - DRC coverage
     - 94 of the die's 468 windows in each run
     - sign-off's deck runs on a drawn sample of windows by default; four
       more draws (``--seed`` 2 to 5) on record 019's database found no
       violation, nor did two (``--seed`` 2 and 3) on release 2.0's; how
       many distinct windows the draws cover together was not counted
   * - metal-only fix from the spares
     - not tried
     - DR20 is covered only by the fix that follows release 2.0
   * - surviving mutants
     - 1 of 30 and 4 of 20
     - listed in ``tb/README.rst``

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
copies the changed cones into the base database. Release 1.1's flow
scripts and RTL are unchanged (the Makefile now reads its parts in a fixed
order, which changes no stage output), and ``make`` still rebuilds its
database to the same ``final.def``.

Release 1.2 is the ECO database of run record 018 (seventh attempt: 305
cells added, 118 removed, 1 resized in place, none moved, 489 nets rerouted),
built by ``make signoff`` in a clean checkout (see the README for the
commit), with its hand-off views (``make eco-views``).

``make signoff`` ended with SIGNOFF PASS from the sign-off runs of both
configurations, every own script passing on both databases, and the ECO's
clock comparison with its base within 3 ps on every domain (at most
+1.1 ps). ``signoff run signoff/datr_eco.toml --release`` on the same ECO
database ended::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 205 s
  PASS  slack        36 of 36 items passed, 899 s
  PASS  equiv        6 of 6 items passed, 1342 s
  PASS  clocks       16 of 16 items passed, 1459 s
  PASS  ir           2 of 2 items passed, 2032 s
  PASS  gatesim      24 of 24 items passed, 2156 s
  PASS  drc          3 of 3 items passed, 2747 s
  PASS  mutants      2 of 2 items passed, 2791 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run applies the release bars, under which an open item in
``signoff/pending`` would fail; ``signoff/pending`` is empty. Against
release 1.1 the ECO adds 187 standard cells (39,804), leaves the hold-cell
share at 4.02% (4.03%) and the SLVT share at 8.71% (8.70%), and moves no
skew or insertion delay by more than 1.1 ps at SS; setup is unchanged at
+28.7 ps and hold at FF is +3.4 ps (func) and +0.8 ps (shift), where release 1.1 had +1.3 ps
and +0.6 ps.

Open items of release 1.2
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - hold margin at FF
     - +0.8 ps on a scan segment (shift mode), +3.4 ps on ``clk_core``
       (functional mode)
     - met at every mode and corner; the ECO's repair takes only what
       misses, with no margin
   * - DRC coverage
     - 94 of the die's 468 windows in each run
     - sign-off's deck runs on a drawn sample of windows by default; four
       more draws (``--seed`` 2 to 5) on record 019's database found no
       violation, nor did two (``--seed`` 2 and 3) on release 2.0's; how
       many distinct windows the draws cover together was not counted
   * - the clean run's checkout
     - the clone of ``10ee96c`` was fast-forwarded three times, to
       ``2d857ea``, before the steps that read the changed files (run
       record 018, "The clean run")
     - the seventh attempt, its record row and the workload check's fix
       were committed while the clean run ran; of the steps that had
       already run, only the base's workload check read a changed file,
       and both versions of its filter accept the base's lines
   * - surviving mutants
     - 1 of 30 and 4 of 20 in the patched design's default draw (29 of 30
       and 16 of 20 caught, the bars pass); coverage 99.8% of lines and
       99.5% of branches
     - all in logic that release 1.1 already had; no mutant of the draw
       falls in the new logic, which four broken copies of the patched RTL
       tested instead (testbench guide of the patch)
   * - size against the plan
     - 39,804 standard cells against about 48,000 instances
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
