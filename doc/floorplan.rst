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

The outline is that of release 1.1 and is kept by every later release, so
that the pins, the macro places and the power grid stay where the chip's
integrators have them. It was sized from release 1.1's synthesized netlist for
53% starting utilization, counting standard cells and macros over the core
area, with the long edges 3.5 times the short edges. The cell area is taken
after the scan flip-flops have replaced the plain ones, because scan adds
about 0.073 um2 to each flip-flop.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - standard cells S
     - release 1.1's netlist with scan flip-flops
     - 5,234.3 um2
   * - macros M
     - 6 x 33.25 x 84.0 + 2 x 8.36 x 28.0
     - 17,226.2 um2
   * - core area
     - (S + M) / 0.53
     - 42,479 um2
   * - core height H
     - square root of the area over 3.5, up to a whole row of 0.27 um
     - 110.16 um (408 rows)
   * - core width W
     - 3.5 H, up to a whole site of 0.054 um
     - 385.61 um
   * - die
     - core with a margin of 2.16 um on every side
     - 389.93 x 114.48 um
   * - band height
     - H less the macro height of 84.0 um
     - 26.16 um

The outline is the setting ``floorplan(outline)``, and the core is the die
less the margin. Release 2.0's netlist, with ``SLIPS``, has 5,291.5 um2 of
cells, which gives 53.0% at the floorplan. Sized from the target again, it
would have grown the core by one row and 17 sites. The floorplan check
compares the die, every pin shape, every macro place and a digest of the
supply grid with the listing ``flow/kept_floorplan.txt``, which
``scripts/kept_floorplan.tcl`` wrote from release 1.1's final database.

The specification allows the outline to grow only if the band cannot hold its
logic. The band over the sample store is 165.4 um long and 25.2 um high once
the 1 um keep-out above the macros is taken off, which is 4,170 um2. The logic
that belongs there (the capture packer with 546 flip-flops and the sample
store's word and address registers with 772) is about 1,000 um2, so it fills
about a quarter of the band at the placement density of 0.60. The growth
allowance ``floorplan(growth)`` therefore stays at 0.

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
   * - 197.86 to 206.22
     - ``u_output.u_fifo.u_ram.u_macro``
     - MY
   * - 222.42 to 230.78
     - ``u_soft_store.u_fifo.u_ram.u_macro``
     - R0
   * - 261.07 to 294.32
     - ``u_soft_store.u_ram0.u_macro``
     - MY
   * - 310.52 to 343.77
     - ``u_soft_store.u_ram1.u_macro``
     - R0

The sample store starts at the west edge of the core. The soft-value store is
placed so that 44 um remain between its east macro and the east edge for the
registers and the sequencer. The compute region lies between the two stores
(167.56 to 261.07 um), and the two 64x64 macros stand at the middle of it as a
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

Spare cells
-----------

From release 2.0 the layout carries spare clusters, so that a later fix can
be made in the metal layers alone. ``flow/spares.tcl`` inserts them after
global placement and before scan stitching. It reads the grid from the core
and the macros and types no coordinate.

The grid spreads ``spare(pitch)`` (24 um) evenly over the core: 16 columns at
24.1 um and 5 lines at 22.0 um. A grid point is kept where its cluster, with
the 1 um keep-out, clears every macro and every pin channel. Each pin channel
(a gap between two macros narrower than the pitch) gets a column of its own
at its centre, at the grid's lines that fit below the lower of its two
macros. That gives four clusters in each 256x256 channel (x = 43.5, 126.2 and
302.4 um) and one between the FIFOs (214.3 um), because the channels hold the
read words' registers and the hold cells of the macro inputs.

.. list-table::
   :header-rows: 1

   * - place
     - clusters
   * - band, one line at y = 101.3 um
     - 16
   * - compute region, four lines
     - 14
   * - register region, four lines
     - 8
   * - pin channels of the 256x256 macros
     - 12
   * - channel between the FIFOs
     - 1
   * - total
     - 51

Each cluster has the 21 cells below, packed on the four rows nearest its grid
point and fixed there (1,071 cells and 116.7 um2 in all, 2.8% of the cells and
2.1% of the standard-cell area after placement).

.. list-table::
   :header-rows: 1

   * - cells
     - use
   * - ``ICGx1`` (SLVT) and two ``SDFHx1`` behind it
     - a two-bit gated register bank
   * - two ``INVx1``, two ``NAND2xp5``, two ``NOR2xp33``, two ``AND2x2``, one ``OR2x2``
     - small logic, reset and enable terms
   * - ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``AO22x1``
     - wider logic and a 2:1 multiplexer
   * - ``BUFx2``, two ``HB1xp67``
     - drive and hold fixes
   * - ``TIELOx1``, ``TIEHIx1``
     - ties for the cluster's unused inputs

The logic cells are RVT. Their inputs are tied low through the cluster's
``TIELO``, their outputs are open, and they alone are dont_touch. The clock
gate is drawn in the clock flavour, which the tree stage gives every clock
gate, so that the stage never swaps it. The spare flip-flops have ``D`` tied
low and are stitched into the chains with the others, but each chain takes
its spare flip-flops at its end, those of its last domain first. A spare
flip-flop ahead of a functional one put a register that the synthesized
netlist lacks into that flip-flop's next state, and sign-off's equivalence
check left those spares undecided. The chains near the register region
then change domain once more, so the chains hold four lockup latches.

The gate's functional enable ``ENA`` is held on ``scan_en``, the net of its
test enable, and not on the tie. The gate then passes ``CLK & scan_en``,
exactly as with ``ENA`` tied low, so the bank shifts in shift mode and is
never clocked in functional mode. With ``ENA`` on the tie, the timer stops
the clock at the gate in every mode, whatever ``SE`` is, and sign-off's early
run on the placed database found the 60 scan links behind the spare
flip-flops timed in no mode. A metal-only fix moves ``ENA`` from ``scan_en``
to the new enable.

Each bank's clock comes from the tree of the domain that owns most registers
in the cluster's grid cell, and ``clk_core`` where the cell holds none. The
banks are not sinks of the tree builder. Built with them, the trees had to
reach 16 clusters in the band, where almost no register stands, and the mean
``clk_core`` arrival at SS went from 288 to 330 ps at the tree stage, which
would have put ``scan_clk`` insertion well over 350 ps. The tree stage
therefore takes the spare gates' clock pins off, as it does the macros', and
after the trees are built hangs each gate on the tree output whose arrival,
with about 30 ps for the gate (``cts(spare_gate_delay)``) and 1 ps for each
um of distance, comes nearest the domain's mean. A bank whose flip-flops
still come more than 10 ps early gets balance buffers at its gate's clock
pin. Their registers then count in the clock report's skew and insertion
like any other.

.. list-table::
   :header-rows: 1

   * - domain
     - clusters
     - sinks added (clock gates and flip-flops)
   * - ``clk_core``
     - 46
     - 46 and 92
   * - ``clk_cfg``
     - 4 (register region)
     - 4 and 8
   * - ``clk_dec``
     - 1 (between the FIFOs)
     - 1 and 2

The chains hold 6,028 flip-flops, 102 of them spares, in 16 chains of 376 to
377, with four lockup latches.

A metal-only fix changes wires and vias on M1 to M7 only. It moves a spare's
inputs from the tie to logic, its output to the nets that it must drive, and
a bank's ``ENA`` to the new enable. Under the design's rules (synchronous
reset, reset in the bank's enable) one cluster gives a two-bit register with
reset and enable and about five further gates. A fix of up to 4 register bits
and 20 gates draws on three or four clusters. On the placed database every
cell has a cluster within 22.4 um (median 3 within 25 um), and 94% of the
cells have three or more clusters within 40 um. The other 2,037 cells, most
of them low in the pin channels, where only the channel's own column lies
within reach, have two.

``make spare-report`` lists the clusters by domain and measures, over every
standard cell, the distance to the nearest spare of each kind against
``spare(distance_limit)`` (25 um). It fails where a spare is missing, has
moved or changed master, where a spare gate's input is no longer tied or its
output drives a net, or where a bank's ``D`` is no longer tied or its ``ENA``
has left ``scan_en``. It runs in CI on the placed database and in
``make signoff`` on the final one. ``make spare-report-faults`` plants six
faults in turn and passes only if each is caught by its own item.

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
   * - ``scan_mode`` held at 1, and ``scan_en`` held at 1 on each of its loads but the ``SE`` and ``ENA`` pins of the clock gates
     - shift
     - the clock muxes select ``scan_clk`` and every scan flip-flop takes its scan input. OpenSTA passes no clock edge through an ICG whose ``SE`` or ``ENA`` is held at 1, so a constant on the ``scan_en`` port would leave every register behind a gate without a clock, while the gate passes its clock in silicon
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

Hold repair margin
------------------

Hold is repaired after the trees on placement estimates, and on extracted
wires in the post-route stage and again in the last repair stage, each of
which then routes every net anew. Every repair runs at SS, TT and FF in one
session with ``scan_en`` free. It binds at FF. Release 2.0 repairs to 16 ps
at every stage (``cts(hold_margin)`` and ``eco(hold_margin)``, which the last
repair stage uses too), where release 1.1 used 10 and 5 ps. The margin is the sum of the spreads seen between the repair's figures
and the figures that count.

.. list-table::
   :header-rows: 1

   * - spread
     - seen in
     - ps
   * - the final route after the post-route repair: repair at 5 ps, +0.6 ps at FF after it
     - release 1.1, run record "scan_clk balanced to clk_core, rebuilt from a clean checkout"
     - 4.4
   * - the same: repair at 12 ps, +3.4 ps at FF after it
     - release 2.0's first full run in the working checkout (run record "Release 2.0")
     - 8.6
   * - the same: repair at 16 ps, +7.1 ps at FF after it (not used for the margin, seen after it was set)
     - release 2.0's database (run record "Release 2.0")
     - 8.9
   * - the same, release 2.0 from a clean checkout: repair at 16 ps, +3.8 ps (run A) and +2.1 ps (run B) at FF after it (seen after the margin was set)
     - run record "Release 2.0 from a clean checkout"
     - 12.2, 13.9
   * - the same, release 2.0.1's rebuild: repair at 16 ps, +2.5 ps at FF after the post-route stage's route and +15.9 ps after the last repair stage's (the flow's own timing, seen after the margin was set)
     - run record "Shift constraints through the clock gates, and release 2.0.1"
     - 13.5, 0.1
   * - the flow's own timing on the final SPEF against sign-off, every mode and corner
     - release 1.1, run record "Closure run with the FIFO macro grid and the mended trees"
     - 0.1
   * - one host against another, same inputs and 8 threads
     - run record "Repeatable floorplan: release 1.1 rebuilt on any host"
     - 0
   * - a block's hold in the integrator's flat timing against its own
     - the sign-off tool's notes on closing, ASAP7 at size
     - 4 to 6
   * - total, with the larger route spread, rounded up
     -
     - 16

The final route lays every net again after the repair, so its spread is
random in sign and size, and the larger of the two seen is taken. The
clean-checkout runs of release 2.0 then lost 12.2 and 13.9 ps there, more
than the 8.6 ps that the margin allows for. Hold stayed met at FF, with 3.8
and 2.1 ps, but run B's 2.1 ps in functional mode is less than the 4 to 6 ps
that the integrator's flat timing can take away. The margin was not raised
after these runs. Release 1.2 ended at +0.8 ps in shift
mode at FF, release 2.0 at +2.1 ps in functional mode and +8.7 ps in shift
mode (sign-off ``slack``, run B of the record above), and release 2.0.1
ends at +8.0 ps in functional mode and +9.6 ps in shift mode at FF
(sign-off ``slack``, run record "Shift constraints through the clock
gates, and release 2.0.1"). On the same wires the last repair stage's own
timing read +15.9 ps at FF, and the difference from sign-off's figure was
not analysed. ``make hold-report`` states the
worst hold of every group at SS, TT and FF in both modes, and the worst of
each mode and corner against the margin.
