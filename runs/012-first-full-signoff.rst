012 First routed layout under the full sign-off run
===================================================

This is the first layout that went through every stage of the flow, from
synthesis of the frozen RTL (``7eafe88``) to GDS, with the scripts of commit
``862c2f0``. It was judged by ``signoff run signoff/datr.toml`` in both modes
at SS, TT and FF, and by the own scripts (``make own-checks``, ``make
scan-shift``). The stages ran through make in one build folder, 6 threads up
to routing and 10 for the post-route repair, beside other jobs.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, power grid
     - 256
     - 36,399 cells synthesized, 52.9% utilisation at floorplan
   * - global placement, stitching, repair
     - 629
     - 16 chains of 368 to 369 flip-flops, 2 lockup latches
   * - clock trees (``5_1_cts``), repair at SS, TT and FF (``5_cts``)
     - 1,038
     - 2,011 hold cells, setup met at SS with placement parasitics
   * - routing (``6_route``)
     - 2,206
     - no global-route overflow, 0 router violations
   * - post-route repair (``6_eco``)
     - 2,102
     - 0 router violations, see below
   * - fill, GDS, extraction and views
     - about 900
     - 11 views written and checked

Post-route repair
-----------------

On the routed wires, extracted, 2 setup endpoints of ``clk_core`` missed
by up to 13.2 ps at SS, 8 nets broke the slew limit and 59 endpoints missed
hold at one of the corners::

  eco_before: clk_core   WNS -13.2 ps, TNS -14.7 ps, 2 failing endpoints
  [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
  [INFO RSZ-0046] Found 59 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 65 hold buffers.

The first form of the stage routed the 291 changed nets incrementally. The
global router, started incrementally on a database read from disk, left
stale guides (``Error: net3853 1 pin not visited #guides = 18`` and many
like it), and the detailed router crashed with a segmentation fault after
``checkConnectivity break``. The stage now clears every signal wire after
the repair and routes again from a fresh global route, which took 35
minutes and ended with 0 violations::

  eco: 0 DRC violations after detailed routing
  eco: clk_core   WNS 9.6 ps, TNS 0.0 ps, 0 failing endpoints
  eco: clk_core hold WNS 1.4 ps at FF

A trial sign-off run on the layout before this repair failed setup at SS
(-13.2 ps on ``u_loop.lane_offset[0]`` to ``u_fetch.span_q[8]``), hold at FF
(-6.1 ps, 5 endpoints) and the slew limit (63 to 79 pins over 320 ps). On
the repaired layout all three passed.

Sign-off
--------

The full run on ``final.odb`` and ``final.gds``::

  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  constrained  19 of 19 items passed
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 79.346 ps (at most 60), u_capture.pair_select[17]$_SDFF_PN0_/CLK; 16 of 5891 pins over
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          22 of 23 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
  PASS  bench, routing, coverage, power, gatesim, rtl, macros, grid, parasitics, corners, design, size, lock
  FAIL  ir           0 of 2 items passed

The ``sdc`` miss came from the functional-mode input delay on ``scan_in``,
which this run's configuration did not yet list. The configuration now
gives ``scan_in`` a functional budget of 0 ns, since those inputs reach
only ``SI`` pins whose checks are disabled in that mode. The clock-pin slew
at TT stands in ``signoff/pending``. The worst paths of each mode and corner
are in ``build/signoff/datr/timing/MODE/CORNER``.

The ``ir`` check failed::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.3169 % (at most 2.5), 23.2 mV at u_output.u_fifo.u_ram.u_macro (202.037, 16.08)
        fail drop/VSS: 3.2013 % (at most 2.5), 22.4 mV at u_output.u_fifo.u_ram.u_macro (202.037, 16.08)

The worst point is the output FIFO's 64x64 macro at the south edge, whose
supply pins the grid reaches only through the M5 straps over it, at the
specification's 2 mW with every macro active. It stands in
``signoff/pending``. A denser strap pitch over the two 64x64 macros is the
first change to try.

Own scripts
-----------

``make hold-report`` on the extracted layout passed every group at every
corner and in both modes. The worst lines::

  sram     u_sample_store.u_ram3.u_macro clk    func  FF     4.8   262  0  190  19.39
  scan     segments                             shift FF     5.4  5887  0 1325 135.23
  core/cfg clk_cfg to clk_core                  func  FF     1.4   100  0   36   3.67
  scan     domain changes (2 lockup latches)    shift FF    17.3     4  0    0   0.00

``make cell-report``::

  cell_report: PASS hold_area    2076 hold cells, 211.9 um2, 3.65% of standard-cell area, limit 10%
  cell_report: PASS slvt         3445 SLVT of 39380 cells, 8.75%, limit 25% (LVT 8931, RVT 27004)
  cell_report: PASS utilisation  52.9% at floorplan, target 53.0%, from check_floorplan on 2_floorplan.odb

``make scan-shift`` on the netlist of ``final.odb``::

  scan_shift: PASS, 16 chains of 368 to 369 flops

``make clock-report``, extracted wires:

.. list-table::
   :header-rows: 1

   * - domain
     - SS insertion / skew (ps)
     - TT insertion / skew (ps)
     - FF insertion / skew (ps)
   * - ``clk_core``
     - 317.1 / 71.5
     - 250.6 / 55.2
     - 216.6 / 46.5
   * - ``clk_cfg``
     - 261.6 / 29.7
     - 208.6 / 24.2
     - 181.2 / 21.1
   * - ``clk_dec``
     - 292.9 / 34.9
     - 224.4 / 26.2
     - 188.3 / 22.0
   * - ``scan_clk``
     - 346.7 / 84.9
     - 272.7 / 66.1
     - 235.0 / 56.5

Only ``scan_clk`` at SS misses, on skew by 4.9 ps. In shift mode it spans all
three trees, whose mean arrivals are balanced at the muxes within 10 ps, on
top of the 71.5 ps of ``clk_core``.

The run's last lines::

  PASS  drc          3 of 3 items passed, 2199 s
        note: the deck ran on 94 of the die's 468 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2234 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for datr: run once with --record, and commit it
  figures: ... setup_slack_ns=0.009557 hold_slack_ns=0.001405 ... power_mw=81.034 pass_fill_cycles=22.2
  SIGNOFF FAIL datr (not signed off): 25 passed; failed: ir, clocks, sdc, record

Worst slack over every mode and corner is +9.6 ps of setup and +1.4 ps of
hold. The ``record`` check needs ``runs/signoff.csv`` from a run with
``--record``, which was not made, and stands in ``signoff/pending``.

Not run or not read
-------------------

The ``sdc`` check was not run again after the configuration gained the
functional budget of ``scan_in``. DRC ran on 94 of the 468 windows of the
die, as the command chooses. The four-state bench on the final netlist
(``make xcheck-netlist``) was not run. The flow's own timing lines in
``6_finish.log`` disagree with sign-off (hold -15.6 ps at SS there) and were
not used. The cause of the 79 ps clock-pin slew at TT was not read from the
layout.
