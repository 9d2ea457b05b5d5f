Release notes
=============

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
