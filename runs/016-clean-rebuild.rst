016 scan_clk balanced to clk_core, rebuilt from a clean checkout
================================================================

Record 015 missed one own check: ``make clock-report`` put ``scan_clk``
insertion at 354.5 ps at SS against 350 ps. The post-route stage raised
every tree's mean ``scan_clk`` arrival to the latest tree's, which was the
small clk_dec tree, so a buffer went into clk_core's branch, and clk_core
holds the latest register. Commit ``985abba`` balances each tree to
clk_core's mean instead: an earlier tree gets buffers at its mux's
``scan_clk`` pin, a later tree loses balance buffers that the tree stage put
there, and clk_core's branch is never delayed. The same commit folds the two
leaf-moving loops into shared procedures and lets the clock report use the
flow's ``clock_arrival``; the clock report on record 015's database gave
the same figures with it.

Runs
----

1. ``make BUILD=build/r14 THREADS=8 gds`` from the tree stage on a copy of
   record 015's folder (scripts of ``985abba``), then ``make extract`` and
   ``make clock-report`` on it.
2. ``make signoff`` (``THREADS=8``) in a fresh clone of ``985abba`` with no
   build folder: every stage from synthesis to GDS and the views, ``signoff
   run signoff/datr.toml``, ``make own-checks``, ``make scan-shift``, ``make
   xcheck``, ``make xcheck-netlist``, ``make workload-netlist`` and the
   floorplan check on the final database. While the own checks ran, the
   clone was moved forward to ``31ba69a``, which changes only CI files and
   empties ``signoff/pending``; no step of the run reads them.
3. ``signoff run signoff/datr.toml --record`` in that clone on the same
   database, which wrote ``runs/signoff.csv``.
4. ``signoff run signoff/datr.toml --release`` in the working checkout on a
   copy of the clone's ``build/datr``. The clone lies outside the project's
   usual place, so its runs could not judge ``lock`` (not applicable there);
   the release run judged it.

Runs 1 and 2 wrote the same ``final.def`` (MD5
``8911a58e621b9da7902f5ae11e3fc1bf``), so the rebuild from committed files
repeats the incremental run exactly at 8 threads.

Tree stage and post-route stage
-------------------------------

::

  cts: scan_clk reaches the clk_core registers at 320.7 ps on average, was 320.7, 0 balance buffers added, 0 taken out, clk_core at 320.7 ps
  cts: scan_clk reaches the clk_cfg registers at 326.1 ps on average, was 326.1, 0 balance buffers added, 0 taken out, clk_core at 320.7 ps
  cts: scan_clk reaches the clk_dec registers at 326.1 ps on average, was 220.4, 7 balance buffers added, 0 taken out, clk_core at 320.7 ps
  eco: 2 delay buffers taken out
  eco: 7 delay buffers put at clock gates
  eco: scan_clk reaches the clk_core registers at 305.2 ps on average, was 305.2, 0 balance buffers added, 0 taken out, clk_core at 305.2 ps
  eco: scan_clk reaches the clk_cfg registers at 310.6 ps on average, was 297.8, 1 balance buffers added, 0 taken out, clk_core at 305.2 ps
  eco: scan_clk reaches the clk_dec registers at 305.0 ps on average, was 321.0, 0 balance buffers added, 1 taken out, clk_core at 305.2 ps
  [INFO RSZ-0032] Inserted 86 hold buffers.
  eco: 0 DRC violations after detailed routing

The tree stage placed the same buffers as in record 015 (clk_core was then
the latest tree), and routing gave the same figures; the post-route stage
differs in the last three ``eco`` lines above. Record 015 had put one buffer
into clk_core's branch there and two into clk_cfg's.

Clock report (run 2)
--------------------

.. list-table::
   :header-rows: 1

   * - domain, mode
     - record 015, SS: insertion / skew
     - this run, SS: insertion / skew
     - this run, TT
     - this run, FF
   * - scan_clk, shift
     - 354.5 / 65.9 ps (FAIL)
     - 340.6 / 67.3 ps
     - 267.1 / 53.2 ps
     - 230.1 / 47.0 ps
   * - clk_core, func
     - 309.6 / 65.9 ps
     - 311.0 / 67.3 ps
     - 245.0 / 53.2 ps
     - 211.7 / 46.5 ps
   * - clk_cfg, func
     - 279.4 / 33.2 ps
     - 279.4 / 33.1 ps
     - 221.8 / 26.6 ps
     - 191.7 / 22.9 ps
   * - clk_dec, func
     - 182.0 / 38.0 ps
     - 180.5 / 36.6 ps
     - 139.8 / 28.4 ps
     - 119.2 / 24.4 ps

``clock_report: PASS``. Macro pins at SS: clk_core 243.7 to 259.8 ps
against a mean of 281.3 ps, clk_dec 143.9 ps against 171.0 ps.

Sign-off (run 2)
----------------

::

  PASS  slack        36 of 36 items passed, 1089 s
  PASS  clocks       16 of 16 items passed, 1639 s
  PASS  ir           2 of 2 items passed, 1768 s
  PASS  drc          3 of 3 items passed, 3032 s
        note: the deck ran on 94 of the die's 468 windows; --seed draws others
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - record 015
     - this run
   * - worst setup, every mode and corner
     - +35.7 ps (func SS)
     - +28.7 ps (func SS, clk_dec)
   * - worst hold, every mode and corner
     - +2.1 ps (shift FF)
     - +0.6 ps (shift FF, a scan segment)
   * - worst clock-pin slew at TT
     - 37.1 ps
     - 36.1 ps
   * - static IR drop VDD / VSS
     - 1.44% / 1.51%
     - 1.44% / 1.52%
   * - hold cells, share of standard-cell area
     - 4.03% (2,308 cells, 235.6 um2)
     - 4.03% (2,308 cells, 235.6 um2)
   * - SLVT share
     - 8.71%
     - 8.70% (3,447 of 39,617)
   * - standard cells (taps, fill and decap aside)
     - 39,620
     - 39,617
   * - power at TT
     - 81.1 mW
     - 81.1 mW

The worst hold figure is thin: 0.6 ps on a scan segment at FF in shift
mode, and 1.3 ps on ``clk_core`` at FF in functional mode. The post-route
repair ran with a 5 ps hold margin on the flow's extraction and left these
endpoints under it; no later ECO round was run.

Flow timing against sign-off
----------------------------

``make timing-report`` on the final SPEF, worst over every path group,
against sign-off's ``slack`` figures:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sign-off setup / hold (ps)
     - timing report setup / hold (ps)
   * - func SS
     - +28.7 / +23.3
     - +28.7 / +23.3
   * - func TT
     - +197.0 / +10.2
     - +197.0 / +10.2
   * - func FF
     - +288.2 / +1.3
     - +288.2 / +1.3
   * - shift SS
     - +4,353.2 / +19.7
     - +4,353.0 / +19.7
   * - shift TT
     - +4,448.9 / +7.2
     - +4,448.7 / +7.2
   * - shift FF
     - +4,502.8 / +0.6
     - +4,502.7 / +0.6

Own scripts (run 2)
-------------------

::

  hold_report: PASS
  cell_report: PASS hold_area    2308 hold cells, 235.6 um2, 4.03% of standard-cell area, limit 10%
  cell_report: PASS slvt         3447 SLVT of 39617 cells, 8.70%, limit 25% (LVT 8932, RVT 27238)
  clock_report: PASS
  timing_report: PASS
  scan_shift: PASS, 16 chains of 368 to 369 flops
  xcheck: PASS
  xcheck_netlist: PASS, no control output unknown after reset on the netlist
  workload_netlist: PASS, pass_cycles 7395 on the netlist of build/datr/final.odb, within 36864/5 + 184 = 7556.8, 1075 s in all
  check_floorplan: PASS
  signoff: PASS, every step passed

``make signoff`` took 223 minutes of wall time at 8 threads, beside the
runs of steps 1, 3 and 4 and a CI run on the same machine. ``make views``
wrote and checked 11 views, and the hold report passed every group at every
corner in both modes (the table is in the README).

Record and release runs
-----------------------

Run 3 ended ``SIGNOFF PASS datr: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`` and wrote ``runs/signoff.csv``.
Run 4 ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: 016-final-layout.png

The picture is the final database after fill (macros blue, standard cells
and fill orange, pins red), drawn by ``flow/image.tcl`` and
``flow/image.py``.

Not run
-------

DRC ran on 94 of the 468 windows of the die in each sign-off run. No ECO round after the post-route stage was run to
widen the hold margin.
