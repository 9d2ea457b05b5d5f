015 Closure run with the FIFO macro grid and the mended trees
=============================================================

The flow ran from synthesis to GDS with the fixes of record 014
(``make BUILD=build/r13 THREADS=8 gds``, scripts of commit ``03fc978``; the
folder was then renamed ``build/datr``), followed by ``make extract``,
``make views``, ``make own-checks``, ``make scan-shift``, ``make
xcheck-netlist``, ``make workload-netlist``, the floorplan check on the
final database, and ``signoff run signoff/datr.toml --record``. The tree
stage ran with the ``flow/clock_balance.tcl`` of commit ``8d77716``; commit
``5258931`` only added procedures that the post-route stage calls.

A first attempt at the tree stage moved every leaf buffer more than 10 um
from its sinks. Its placement estimate gave clk_core 108.3 ps of skew
(68.4 ps on record 012's tree), and the run was stopped in routing. The
final run moves only leaves more than 30 um out (4 buffers), which still
gave 109.9 ps in the estimate: the builder's tree on the new placement was
itself unbalanced, with the ``u_fetch.control_clk`` branches late behind
three delay buffers and the ``u_ctrl.sector_clk`` gate early. Routed, before
the post-route stage, clk_core spread 99.1 ps at SS.

Post-route stage
----------------

::

  eco: 0 leaf buffers moved to their banks
  clock: delaybuf_12_clk_core taken out, its branch was 42.9 ps after the clk_core mean
  clock: delaybuf_7_clk_core taken out, its branch was 31.9 ps after the clk_core mean
  clock: u_ctrl.u_gate_sector.u_icg delayed by 3 buffers, its registers from 229.7 to 273.7 ps, clk_core mean 273.8 ps
  eco: 7 delay buffers put at clock gates
  eco: scan_clk reaches the clk_core registers at 318.0 ps on average after 1 balance buffers, was 305.2, latest tree 321.2
  eco: scan_clk reaches the clk_cfg registers at 324.8 ps on average after 2 balance buffers, was 297.8, latest tree 321.2
  [INFO RSZ-0032] Inserted 86 hold buffers.
  eco: 0 DRC violations after detailed routing

Sign-off
--------

Every check passed. The run's verdict was SIGNOFF FAIL only because the
pending rows of ``clocks``, ``ir`` and ``record`` had nothing left to
cover::

  PASS  slack        36 of 36 items passed
  FAIL  clocks       16 of 18 items passed
        fail pending/slew/func/TT: nothing fails under the pending row datr:clocks:slew/func/TT: remove the row
  PASS  sdc          23 of 23 items passed
  FAIL  ir           2 of 4 items passed
        fail pending/drop/VDD: nothing fails under the pending row datr:ir:drop/VDD: remove the row
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       0 of 1 items passed
        note: 16 figures were written to runs/signoff.csv, not compared

The rows were removed, and ``signoff run signoff/datr.toml --release`` on the
same database then ended::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - record 012
     - this run
   * - worst setup, every mode and corner
     - +9.6 ps
     - +35.7 ps (func SS)
   * - worst hold, every mode and corner
     - +1.4 ps
     - +2.1 ps (shift FF)
   * - worst clock-pin slew at TT
     - 79.3 ps (16 pins over 60 ps)
     - 37.1 ps
   * - static IR drop VDD / VSS
     - 3.32% / 3.20%
     - 1.44% / 1.51%
   * - clk_core skew / insertion at SS
     - 71.5 / 317.1 ps
     - 65.9 / 309.6 ps
   * - scan_clk skew / insertion at SS
     - 84.9 / 346.7 ps
     - 65.9 / 354.5 ps
   * - hold cells, share of standard-cell area
     - 3.65%
     - 4.03% (2,308 cells, 235.6 um2)
   * - SLVT share
     - 8.75%
     - 8.71%
   * - standard cells (taps, fill and decap aside)
     - 39,380
     - 39,620
   * - power at TT
     - 81.0 mW
     - 81.1 mW

.. image:: 015-ir-drop-vdd-final.png

The drop map is VDD on the final layout (blue 0 mV to red 25 mV). The worst
VDD point is ``clkbuf_0_clk_dec_int_regs`` (232.7, 16.5) at 10.1 mV, and
the worst VSS point ``clkbuf_leaf_11_clk_core_int`` (296.0, 60.5) at
10.6 mV.

Flow timing against sign-off
----------------------------

``make timing-report`` (one corner and one mode a session, the final SPEF)
against sign-off's ``slack`` figures, worst over every path group:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sign-off setup / hold (ps)
     - timing report setup / hold (ps)
   * - func SS
     - +35.7 / +24.4
     - +35.7 / +24.4
   * - func TT
     - +201.6 / +11.5
     - +201.6 / +11.5
   * - func FF
     - +290.6 / +2.4
     - +290.6 / +2.4
   * - shift SS
     - +4,350.9 / +21.9
     - +4,350.7 / +21.9
   * - shift TT
     - +4,448.0 / +9.0
     - +4,447.9 / +9.0
   * - shift FF
     - +4,502.8 / +2.1
     - +4,502.7 / +2.1

The post-route stage's own last figures (hold +2.1 ps at FF) also agree.

Own scripts
-----------

::

  cell_report: PASS hold_area    2308 hold cells, 235.6 um2, 4.03% of standard-cell area, limit 10%
  cell_report: PASS slvt         3450 SLVT of 39620 cells, 8.71%, limit 25% (LVT 8932, RVT 27238)
  clock_report: FAIL SS shift scan_clk  5901 sinks, insertion 354.5 ps, skew 65.9 ps, mean 325.7 ps, macros 288.6 to 303.4
  clock_report: PASS SS func  clk_core  5408 sinks, insertion 309.6 ps, skew 65.9 ps, mean 280.7 ps, macros 243.7 to 258.5
  timing_report: PASS
  scan_shift: PASS, 16 chains of 368 to 369 flops
  xcheck_netlist: PASS, no control output unknown after reset on the netlist
  workload_netlist: PASS, pass_cycles 7395 on the netlist of build/datr/final.odb, within 36864/5 + 184 = 7556.8, 934 s in all
  check_floorplan: PASS

The hold report passed every group at every corner in both modes (the table
is in the README). ``make views`` wrote and checked 11 views.

Miss: scan_clk insertion
------------------------

The clock report fails on ``scan_clk`` insertion at SS, 354.5 ps against
350 ps. The post-route balance raises every tree's mean ``scan_clk`` arrival
to the latest tree's, and here the latest was the small clk_dec tree
(321.2 ps) while clk_core, which holds the latest register, was at 305.2 ps,
so one buffer went into clk_core's branch. Balancing to clk_core's mean and
taking buffers out of a later tree's branch would keep the insertion near
341 ps at the same skew. That change was not made to the flow after this
run, so that the committed flow rebuilds this database; it stays in
``signoff/pending`` as ``clock_report``.

Not run
-------

``make signoff`` was not run from a clean checkout this session; the run
above used the committed scripts in a working checkout. DRC ran on 94 of
the 468 windows that sign-off draws by default.
