008 First routing, fill and GDS
===============================

The flow now runs past the clock trees in three new stages. ``make route``
routes ``5_cts.odb`` globally, checks antennas and routes in detail, and
writes ``6_1_global_route.odb`` and ``6_2_detail_route.odb``. ``make finish``
fills the rows and writes ``final.odb`` and ``final.def``. ``make gds``
streams the DEF with the kit's cell layouts into ``final.gds``. The runs
below took the first-tree ``5_cts.odb`` of record 006 and the flow
constraints as committed in 3734437, which that database was built with.
The stages were developed in a scratch folder on 7 threads and then built
once through make on 8 threads.

Global routing
--------------

Signals route on M2 to M7 and clock nets on the layers of
``floorplan(clock_layers)``, which was M6 to M7 in the working settings at
the time of the runs. Every signal layer keeps the 25% reserve of the
floorplan. The router's final table shows no overflow, and the busiest
layer (M2) is at less than a quarter of its capacity::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              729584        164712           22.58%             0 /  0 /  0
  M3              934481        122498           13.11%             0 /  0 /  0
  M4              727358         84926           11.68%             0 /  0 /  0
  M5              875860         17939            2.05%             0 /  0 /  0
  M6              728063        120930           16.61%             0 /  0 /  0
  M7              773581          5230            0.68%             0 /  0 /  0
  Total          4768927        516235           10.82%             0 /  0 /  0
  route: global route overflow 0 (horizontal 0, vertical 0), usage 10.82%, busiest layer M2 at 22.58%

The detailed router cleared its violations in seven passes (below), so the
reserve was left at 25% on every layer. A larger reserve on M2 would move
wire up to M3 and M4, and is the first thing to try if a denser netlist
makes detailed routing slow. M5 and M7 carry little, because the router
takes the lowest free vertical layer and only the wires over the macros
must go above M4.

ASAP7's technology LEF has no antenna rules and the kit has no diode cell,
so ``repair_antennas`` had nothing to do (``GRT-0246 No diode with LEF class
CORE ANTENNACELL found``) and ``check_antennas`` found 0 net and 0 pin
violations after both routers.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 0
     - 12,591
   * - 1
     - 1,552
   * - 2
     - 970
   * - 3
     - 28
   * - 4
     - 5
   * - 5
     - 5
   * - 6
     - 0

The first pass left mostly end-of-line keep-out and short markers on M2,
where the pins are reached. Pin access took 3 minutes and the routing
26 minutes on 7 threads, with a peak of 10.4 GB::

  [INFO DRT-0267] cpu time = 02:42:39, elapsed time = 00:26:00, memory = 9374.22 (MB), peak = 10391.35 (MB)
  route: 0 DRC violations after detailed routing
  route: 0 antenna violations after detailed routing

The routed wire is 300,058 um long with 408,093 vias. M2, M3, M4 and M6
carry 81,070, 76,037, 61,342 and 68,583 um, and M5 and M7 only 10,344 and
2,679 um.

Fill and timing
---------------

``finish.tcl`` placed 96,385 filler and decap cells of all three flavours
and found every instance placed and every supply pin connected. It writes
the database and the DEF first, and then extracts the parasitics with the
kit's rules to time the routed design at SS.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - after the tree (placement estimate)
     - global route
     - routed, extracted
   * - ``clk_core`` setup WNS
     - +0.5 ps
     - -18.3 ps
     - +107.6 ps
   * - ``clk_cfg`` setup WNS
     - -138.1 ps
     - -126.7 ps
     - -125.7 ps
   * - ``clk_dec`` setup WNS
     - -1,141.9 ps
     - -1,108.2 ps
     - -843.2 ps
   * - ``scan_clk`` setup WNS
     - +4,329.7 ps
     - +4,372.1 ps
     - +4,504.5 ps
   * - ``clk_core`` hold WNS
     - -10.0 ps
     - not measured
     - -77.8 ps
   * - ``clk_cfg`` hold WNS
     - -5.1 ps
     - not measured
     - -29.0 ps
   * - ``clk_dec`` hold WNS
     - +9.7 ps
     - not measured
     - -75.0 ps
   * - ``scan_clk`` hold WNS
     - -10.0 ps
     - not measured
     - -108.5 ps

The failing setup paths are those of record 006. ``clk_cfg`` and
``clk_dec`` fail only on the paths through the two lockup latches into
``SI`` pins, which do not exist in func mode, and on ``dec_out_ready`` into
two clock-gate enables. No timing was repaired after the tree, so these
figures show the routing alone. Hold got worse by 30 to 100 ps from the
placement estimate to the extracted layout. The hold misses come from the
tree, not from the wires of the data paths. The worst ``clk_core`` path is
``fe_sector_end`` into ``u_capture.input_end``. Its input budget counts from
``u_soft_store.g_slot[2].values[36]``, the register nearest the mean
arrival, which is clocked at 231 ps, while ``u_capture.input_end`` is
clocked at 342 ps behind ten ``delaybuf`` cells of the register subtree::

  -77.8   slack (VIOLATED)

The worst ``scan_clk`` path runs from ``u_soft_store.u_fifo.read_gray[1]``
(clocked at 301 ps through the ``clk_core`` tree) into its ``clk_dec``
synchronizer (475 ps, behind the twelve balance buffers and four delay
buffers of that tree). It goes through ``D``, which shift mode never
selects, so only the flow constraints time it. ``report_clock_skew -hold``
on the extracted layout gives 117, 187, 154 and 213 ps of hold skew for
``clk_cfg``, ``clk_core``, ``clk_dec`` and ``scan_clk``. The tree was built
and its hold repaired with the clock wires estimated on M5, and its nets
were then routed on M6 and M7. Hold must be repaired again on routed or
global-route parasitics once the reworked tree is in, and the clock layers
of the tree stage and of this stage must agree.

GDS
---

``stream.py`` reads the DEF with the kit's layer map and the LEF files
named in the settings (the technology LEF, the three cell LEFs and the two
macro LEFs), empties the cells that the LEF views gave, merges the three
cell GDS files and writes the tree of ``datr`` alone. It then reads the
file back and checks it::

  stream: 139623 components of 178 masters in build/datr/final.def
  stream: via layer V1 (21/0) present
  stream: via layer V8 (85/0) present
  stream: PASS top cell datr, 176 cell masters with layout, 8 via layers, macros without layout: fakeram7_256x256 fakeregfile_64x64

The two macro masters have no layout in the kit and stay empty cells. To
see the check fail, the stream ran once from a copy of the flow whose
settings leave out the SLVT cell GDS. It stopped with 66 misses and removed
the file it had written::

  stream: FAIL master AND2x2_ASAP7_75t_SL (52 instances) has no layout
  stream: FAIL master XOR2x2_ASAP7_75t_SL (28 instances) has no layout

Sign-off
--------

``signoff run signoff/datr.toml --only placement,routing -j 4`` on the
make-built ``final.odb`` passed both groups::

  PASS  placement    4 of 4 items passed, 26 s
  PASS  routing      6 of 6 items passed, 344 s
  figures: die_area_um2=44640 core_area_um2=42479 cell_area_um2=5614.8 wire_length_um=3.0006e+05
  SIGNOFF PARTIAL datr (not signed off): 2 passed; not run: lock, design, ...

Its own run of the router's checker found no violation, no open of the
39,614 signal nets, no short and no signal above M7. The decap cells that
were placed after routing did not break spacing to the wires. The farthest
cell from a tap is 12.42 um away, against 30 um.

Failed runs
-----------

The first scratch run stopped after 20 minutes of detailed routing with
``Error: route.tcl, 67 invalid command name "ists"``. The script had been
edited while the router ran, and OpenROAD reads a script as it goes, so
the rest of the file was read at a shifted offset. A flow script must not
be edited while a stage runs it.

A run with a working copy of the flow constraints, which added a false path
from the functional clocks to every ``SI`` pin, did not leave
``load_stage`` in 11 minutes, and a second session had not finished loading
after 12. A stack trace showed the time in
``sta::ExceptionFromTo::to_string``, called from the path tags that
``at_mean_arrival`` reads for every register. Each tag prints the exception
with its 5,900 pins. The constraints committed since (24d0a51) cut the
functional clocks through the lockup latch outputs instead, and these
stages have not been run with them.

Not checked
-----------

The make run used the clock-tree database that was present and was
called as ``make route finish gds THREADS=8 -o build/datr/5_cts.odb
FLOW_SDC=...`` with a copy of the committed flow constraints. The working
settings, constraints and RTL had changed under the earlier stages, so a
plain call would have rebuilt the flow from synthesis, and the working
constraints of that moment loaded too slowly (see above). Through make, routing took
2,204 s, the fill 105 s and the stream 25 s.

The GDS was not checked by the kit's DRC deck or by LVS, and no timing was
taken at TT or FF. The global-route report reads the port budgets from the
tree before any wire is known, and ``finish.tcl`` reads them again after
extraction, as sign-off does. On this database the second reading changed
no figure. The SS figures above rest on the macros' typical Liberty and are
estimates.
