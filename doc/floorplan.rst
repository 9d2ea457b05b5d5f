Zarautz-DATR floorplan and constraints
======================================

The block is a strip with its long edges north and south. One row of eight
macros stands flush with the south edge of the core, and one band of standard
cells runs above it across the whole width. Samples enter on the north edge
over the sample store, the decoder streams leave on the south edge of the
compute region, and the register port is on the east edge. The flow places
every macro, pin and clock mux by query from the rules on this page and the
sizes that it reads from the kit, so no coordinate is typed per instance.
Where the figures below come from a run, they are those of the first
placement of the full RTL at P = 5, in the run record "First placement of
the full RTL".

You build each stage with ``make synth``, ``make floorplan``, ``make pdn`` and
``make place``. ``make ci-flow`` builds through global placement and runs the
floorplan check. ``make place-image`` draws the placed layout.

Outline
-------

The core is sized for 53% starting utilization, counting standard cells and
macros over the core area, with the long edges 3.5 times the short edges. The
cell area is taken from the synthesized netlist after the scan flip-flops have
replaced the plain ones, because scan adds about 0.073 um2 to each of the
5,886 flip-flops, about 430 um2 in all.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - standard cells S
     - synthesized netlist with scan flip-flops
     - 5,287.6 um2 (37,272 cells)
   * - macros M
     - 6 x 33.25 x 84.0 + 2 x 8.36 x 28.0
     - 17,226.2 um2
   * - core area
     - (S + M) / 0.53
     - 42,479 um2
   * - core height H
     - square root of the area over 3.5, up to a whole row of 0.27 um
     - 110.43 um (409 rows)
   * - core width W
     - 3.5 H, up to a whole site of 0.054 um
     - 386.53 um
   * - die
     - core with a margin of 2.16 um on every side
     - 390.85 x 114.75 um
   * - band height
     - H less the macro height of 84.0 um
     - 26.43 um

The band is lower than the 30 um of the first plan, because the synthesized
cell area (5,288 um2) is below the 7,000 um2 that the plan assumed. The
specification allows the outline to grow only if the band cannot hold its
logic. The band over the sample store is 165.4 um long and 25.4 um high once
the 1 um keep-out above the macros is taken off, which is 4,200 um2. The logic
that belongs there (the capture packer with 546 flip-flops and the sample
store's word and address registers with 772) is about 1,000 um2, so it fills
about a quarter of the band at the placement density of 0.60. The growth
allowance ``floorplan(growth)`` therefore stays at 0. If a later netlist
needs it, you set the expected growth from scan, trees and repair there and
the core is sized from the larger area.

Macro row
---------

Every macro stands upright (84 um or 28 um high) with its lower edge on the
south edge of the core. The kit's macros have all their pins on the left edge
on M4, so a macro in R0 faces west and one in MY faces east. Each pair faces a
shared pin channel (MY then R0 from west to east), and pairs stand back to back
where they have no pins.

.. list-table::
   :header-rows: 1

   * - x (um)
     - instance
     - orientation
   * - 2.16 to 35.41
     - ``u_sample_store.u_ram0.u_macro``
     - MY
   * - 51.61 to 84.86
     - ``u_sample_store.u_ram1.u_macro``
     - R0
   * - 84.86 to 118.11
     - ``u_sample_store.u_ram2.u_macro``
     - MY
   * - 134.31 to 167.56
     - ``u_sample_store.u_ram3.u_macro``
     - R0
   * - 198.32 to 206.68
     - ``u_output.u_fifo.u_ram.u_macro``
     - MY
   * - 222.88 to 231.24
     - ``u_soft_store.u_fifo.u_ram.u_macro``
     - R0
   * - 261.99 to 295.24
     - ``u_soft_store.u_ram0.u_macro``
     - MY
   * - 311.44 to 344.69
     - ``u_soft_store.u_ram1.u_macro``
     - R0

The sample store starts at the west edge of the core. The soft-value store is
placed so that 44 um remain between its east macro and the east edge for the
registers and the sequencer. The compute region lies between the two stores
(167.56 to 261.99 um), and the two 64x64 macros stand at the middle of it as a
facing pair, with the output FIFO on the west side and the soft FIFO on the
side of the soft-value store.

Every pin channel is 16.2 um wide. A row beside a macro must be at least 14 um
long, and a keep-out of 1 um is cut from the rows on every side of each macro,
so the channel is 14 + 2 x 1 um plus one site of rounding. Rows shorter than
14 um are removed when the taps are inserted. The channels of the sample store
are centred at 43.5 and 126.2 um.

Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um in each row and at both ends
of every row, which keeps every cell within the kit's tap distance.

Pins
----

Pins on the north and south edges are on M5, pins on the east and west edges
on M4. The clock and reset pins are placed at fixed points; the placer spreads
the other groups over their spans.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span or position (um)
   * - ``clk_core``, ``clk_cfg``, ``scan_clk``, ``rst_core_n``
     - north
     - 193.9, 194.9, 196.0 and 196.9, at the middle of the edge
   * - ``fe_*``
     - north
     - 2.16 to 167.56, over the sample store
   * - ``clk_dec``, ``rst_dec_n``
     - south
     - 214.3 and 215.3, at the middle of the compute region, between the FIFO macros
   * - ``dec_out_*``
     - south
     - 167.56 to 214.78, the west half of the compute region
   * - ``dec_soft_*``
     - south
     - 214.78 to 261.99, the east half of the compute region
   * - ``cfg_*``, ``rst_cfg_n``
     - east
     - whole edge
   * - ``scan_in*``, ``scan_out*``, ``scan_en``, ``scan_mode``
     - west
     - 87.16 to 112.59, beside the band, since the macro blocks M4 below it

The two cells of each clock mux (``u_clk_core_mux``, ``u_clk_cfg_mux`` and
``u_clk_dec_mux``) are fixed on the first free sites of the row next to their
clock pin, two rows inside the north edge or one row inside the south edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, spacing, pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018, pitch 0.54
   * - M5
     - straps, also over the macros to their M4 supply pins
     - 0.12, 0.072, 5.4
   * - M6
     - straps
     - 0.288, 0.096, 5.4
   * - M7
     - connecting straps between M6 and M8
     - 0.544, 0.4, 21.6
   * - M8, M9
     - supply mesh and the block's supply pins (on M9)
     - 1.6, 0.4, 21.6

M6 and M8 both run horizontally, so the grid needs M7 straps to join them.
The M7 straps take about 5% of the M7 tracks, which stay open for signals. The
vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
0.114 um, because pdngen's default arrays break the via spacing rules of the
kit. The flow gives M8 and M9 the extraction rules' resistance (0.0084 and
0.0089 ohm per square) so that the grid check can run, and the power grid
stage stops unless every supply pin, the macros' included, reaches the grid.

Routing layers
--------------

Signals route on M2 to M7, and clock nets on M6 and M7, whose resistance
(11.9 and 12.5 ohm/um in the platform's estimate) is about 60% of that of M4
and M5. M1 carries only the
pins of the cells, which keeps signals within M1 to M7. M8 and M9 carry supply
only. The global router reduces the capacity of every signal layer by 25%.

Utilization and growth
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - cell area (um2)
     - utilization
   * - floorplan, with scan flip-flops
     - 37,272
     - 5,288 (taps aside)
     - 53.0%
   * - after port buffers, global placement and repair
     - 36,849
     - 5,414
     - 53.0%

Timing-driven global placement removes about 1,000 of the buffers that synthesis
inserted and adds buffers at the ports, so the count after placement is below
the synthesized one. The clock trees, scan stitching and hold repair add cells
in later stages.

Taps count in the cell area after placement and in the utilization, but not
in the cell count.

Timing constraints
------------------

The constraints are in ps and fF. ``constraints/datr_func.sdc`` and
``constraints/datr_shift.sdc`` are the two modes that sign-off reads.
``constraints/datr_flow.sdc`` is the union that the flow uses for placement
and repair. It times all four clocks and leaves ``scan_mode`` and ``scan_en``
free, so that shift paths get hold repair in the same run.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - modes
   * - ``clk_core``
     - 925
     - 27.75
     - func, flow
   * - ``clk_cfg``
     - 1,850, rising with every second ``clk_core`` edge
     - 55.5
     - func, flow
   * - ``clk_dec``
     - 1,000
     - 30
     - func, flow
   * - ``scan_clk``
     - 10,000
     - 300
     - shift, flow

Hold uncertainty is 8 ps on every clock. Cells and nets are derated by 5%
early and late. The macros' cell delays are derated by 10% early and late, and
their setup and hold checks are raised by 10%, because their Liberty is
typical only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
carries 10 fF.

Port delays count from the mean clock arrival at the port registers
(``at_mean_arrival``), so they follow the clock tree once it is built.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min
     - output max / min
   * - ``fe_*``
     - ``clk_core``
     - 370 / 0
     -
   * - ``dec_*``
     - ``clk_dec``
     - 400 / 0
     - 450 / 0
   * - ``cfg_*``
     - ``clk_cfg``
     - 1,020 / 0
     - 1,020 / 0
   * - ``scan_*`` (shift and flow)
     - ``scan_clk``
     - 2,000 / 0
     - 2,000 / 0
   * - ``fe_*``, ``dec_*``, ``cfg_*``, ``rst_*`` (shift)
     - ``scan_clk``
     - 2,000 / 0
     - 2,000 / 0

In shift mode the tester holds the functional inputs and ignores the
functional outputs. They carry the scan budget there so that no endpoint is
left unconstrained.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - files
     - reason
   * - ``scan_mode`` and ``scan_en`` held at 0
     - func
     - the clock muxes select the functional clocks and every scan flip-flop takes its functional input
   * - ``scan_mode`` and ``scan_en`` held at 1
     - shift
     - the clock muxes select ``scan_clk`` and every scan flip-flop takes its scan input
   * - ``scan_clk`` logically exclusive with the functional clocks
     - flow
     - each clock mux passes exactly one of them, and the flow file leaves ``scan_mode`` free
   * - setup and hold checks at ``SI`` disabled on every scan flip-flop
     - func
     - ``scan_en`` is held low, so no flip-flop captures ``SI``, but the timer checks it and would time the lockup latches as crossings between functional clocks
   * - setup and hold checks at ``D`` disabled on every scan flip-flop but the first stages of the reset synchronizers
     - shift
     - ``scan_en`` is held high, so every flip-flop captures ``SI``, but the timer checks ``D`` too, from ports that the tester holds and across trees that are not balanced for it
   * - 10,000 ps ``set_max_delay -ignore_clock_latency`` and no hold check from the reset pins to the first stage of every ``datr_reset_sync``
     - shift
     - the reset pins are asynchronous in shift mode too, and the tester holds them while it shifts
   * - no path from ``clk_core``, ``clk_cfg`` or ``clk_dec`` through the ``Q`` pin of a lockup latch
     - flow
     - a chain passes a lockup latch only while ``scan_en`` is high, when ``scan_clk`` clocks every tree; the functional clocks would time the latches as crossings (-138 and -1,142 ps in run record 006)
   * - 925 ps ``set_max_delay -ignore_clock_latency`` and no hold check, from ``clk_core`` and from ``clk_dec`` to the first stage of every ``datr_sync``
     - func, flow
     - the Gray pointers and handshake levels cross between asynchronous clocks; one period of the faster clock bounds the spread between bits, and hold has no meaning there
   * - the same bound from ``clk_core`` to ``u_output.frame_beats``
     - func, flow
     - the frame length is taken in ``clk_dec`` only after ``frame_req`` has passed its synchronizer, so it is stable when sampled
   * - 925, 1,850 and 1,000 ps from ``rst_core_n``, ``rst_dec_n`` and ``rst_cfg_n`` to the first stage of their ``datr_reset_sync`` in ``clk_core``, ``clk_cfg`` and ``clk_dec``, with no hold check
     - func, flow
     - the reset pins are asynchronous; one period of the synchronizing clock bounds them

No clock is declared asynchronous to another and no path is cut as a whole
between two clocks. ``clk_core`` and ``clk_cfg`` are timed both ways.

The disabled checks stand on two facts that are tested rather than assumed.
With ``scan_en`` held low, sign-off's proof against the RTL, in which no
flip-flop reads a scan input, shows that ``SI`` is never captured in
functional mode. With ``scan_en`` held high, the scan shift simulation
(``make scan-shift``) pushes a pattern through every chain and checks each bit
at ``scan_out``, which fails if any flip-flop captures ``D``.

Hold-cell budget
----------------

Hold buffers and delay cells may take 10% of the standard-cell area, which is
about 540 um2 at the area after placement. The budget below follows the
specification's plan.

.. list-table::
   :header-rows: 1

   * - paths
     - estimate
     - area (um2)
   * - live macro inputs at FF (1,596 on the six 256x256, 156 on the two 64x64)
     - two ``HB1xp67`` (0.058 um2) on each of 1,752 inputs
     - 204
   * - ``clk_cfg`` to ``clk_core`` bits at FF
     - about 40 ps on about 200 bits
     - 35
   * - shift paths, including each chain's change of domain behind its lockup latch
     - the remainder
     - 300

The macros' Liberty is typical only, so the first line is an estimate. Note
that the platform's dont-use list bars every ``*xp*`` cell, the ``HB`` delay
cells included; the hold repair stage must release ``HB*xp67`` before it runs.
