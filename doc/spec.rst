Zarautz-DATR specification
==========================

Zarautz-DATR is the decoder-aided timing recovery engine of the read channel.
When the on-the-fly LDPC decode of a 4 KiB sector fails, the block keeps that
sector's sampled waveform. After each global iteration of the decoder it
interpolates the waveform again, steered by the decoder's latest soft
decisions, and the decoder retries on the new samples without waiting for
another revolution of the disk.

The block is one flat level, ``datr``, in ASAP7 at 1.08 GHz, with six units,
eight SRAM macros and about 48,000 instances. What is seen at its ports and
registers is given in the interface description (Zarautz-DATR interface); this
page gives the architecture, the arithmetic, the clocking and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - capture packer
     - ``datr_capture``
     - packs four 6-bit samples per cycle into 42-sample words and writes them into the sample store
   * - sample store
     - ``datr_sample_store``
     - four 256x256 macros (1,024 words of 42 samples); word address bits 9:8 select the macro
   * - soft-value store
     - ``datr_soft_store``
     - soft FIFO from ``clk_dec``, packs four beats (84 values) per word into two 256x256 macros, and reads P values per cycle in order
   * - sample fetch and alignment window
     - ``datr_fetch``
     - prefetches sample words into a window of three words and aligns the 8-tap span of every lane
   * - polyphase interpolator
     - ``datr_interp``
     - P lanes of 8 taps with 32 fixed-coefficient phases
   * - timing loop
     - ``datr_loop``
     - error detector, loop filter, phase accumulator and cycle-slip detector
   * - output packer
     - ``datr_output``
     - packs eight samples per beat into the output FIFO and drives the output stream
   * - registers
     - ``datr_regs``
     - AXI4-Lite slave on ``clk_cfg``
   * - sequencer
     - ``datr_ctrl``
     - the states ARMED, CAPTURE, HELD, FROZEN and PASS on ``clk_core``

Every technology cell sits in a wrapper: ``datr_sram_sp`` (fakeram7_256x256),
``datr_sram_2c`` (fakeregfile_64x64), ``datr_clock_gate`` (ICGx1),
``datr_clock_mux`` (scan clock select), ``datr_sync`` (two-flop synchronizer)
and ``datr_reset_sync``. ``datr_cdc_fifo`` holds the Gray-pointer logic around
``datr_sram_2c`` and is used for the soft FIFO and the output FIFO.

The number of lanes ``P`` is the top-level parameter ``LANES``. It is set once
from the first synthesis, between 3 and 5, so that the placed design comes
nearest 48,000 instances, and the bench never overrides it.

Planned size
------------

The planned size of the block is about 39,400 standard cells at P = 5. It
replaces the estimate of 48,000 instances that was made before the first
synthesis. The routed layout of the run record "First routed layout under the
full sign-off run" has 39,380 standard cells (taps, fill and decap aside) and
the eight macros, from 36,391 standard cells at synthesis. The design is not
padded, and no function is cut, to reach the earlier figure.

Two things keep the block below the estimate. P = 5 is the top of the allowed
range, and a lane costs about 4,565 synthesized cells (36,391 at P = 5 against
31,826 at P = 4), so 48,000 would take nearly two lanes more. The flow also adds
far fewer cells after synthesis than the estimate allowed for. Each scan
flip-flop replaces a flip-flop one for one, because it contains its own scan
multiplexer, and placement and its repair remove nearly all of the 2,882
buffers that synthesis inserts. The net growth from synthesis to the routed
layout is 2,989 cells (8.2%).

.. list-table::
   :header-rows: 1

   * - step
     - cells
   * - synthesized netlist
     - 36,391
   * - synthesis buffers and ties removed by placement and repair
     - -2,865
   * - buffers of placement, port buffering and post-route repair
     - +2,392
   * - hold buffers
     - +2,076
   * - clock-tree buffers and inverters
     - +1,192
   * - tie cells split out at constant pins, mostly of the macros
     - +160
   * - scan port buffers, scan-out gates and lockup latches
     - +34
   * - routed layout
     - 39,380

The stored data of the block is held in macros. The sector's 41,472 samples and
36,864 soft values are in the six 256x256 macros, and both FIFOs in the 64x64
macros, so the 5,889 flip-flops hold word registers, windows, pipeline stages,
pointers and settings. The table below splits the synthesized netlist by unit.
Flip-flops, clock gates and wrapper cells are counted by their instance names,
and every other cell by the unit whose registers or output ports it feeds. The
cells that feed more than one unit are counted as shared. The P = 4 column
comes from a synthesis of the same RTL with ``LANES`` set to 4 on the Yosys
command line. The last column is each unit synthesized with its hierarchy kept,
so that no constant or repeated register is removed across a unit boundary.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at P = 4
     - cells at P = 5
     - flip-flops at P = 5
     - area at P = 5 (um2)
     - hierarchy kept, P = 5
   * - ``datr_interp``
     - 9,149
     - 11,231
     - 863
     - 1,395
     - 14,945
   * - ``datr_fetch``
     - 5,821
     - 6,130
     - 1,424
     - 834
     - 6,531
   * - ``datr_loop``
     - 5,374
     - 5,652
     - 561
     - 716
     - 7,021
   * - ``datr_soft_store``
     - 3,498
     - 5,235
     - 1,028
     - 713
     - 5,357
   * - ``datr_sample_store``
     - 3,014
     - 3,014
     - 772
     - 401
     - 3,069
   * - ``datr_output``
     - 1,975
     - 2,098
     - 388
     - 277
     - 2,132
   * - ``datr_capture``
     - 1,617
     - 1,613
     - 546
     - 275
     - 2,268
   * - ``datr_regs``
     - 784
     - 824
     - 183
     - 113
     - 918
   * - ``datr_ctrl``
     - 436
     - 427
     - 114
     - 63
     - 583
   * - top level (clock muxes, reset synchronizers)
     - 40
     - 40
     - 10
     - 5
     - 43
   * - shared
     - 118
     - 127
     - 0
     - 9
     -
   * - total
     - 31,826
     - 36,391
     - 5,889
     - 4,801
     - 42,867

The area is that of the synthesized cells, before the scan flip-flops are
swapped in. The interpolator grows by about 2,080 cells a lane. The soft-value
store grows by 1,737 cells from P = 4 to P = 5, because 84 values a word divide
into groups of four but not of five, so at P = 5 every word is aligned to whole
groups before the row buffer (run record "Soft-store read path at P = 5").

With the hierarchy kept the units come to 42,867 cells, and the flat synthesis
of the flow is 6,476 cells smaller, mostly in the interpolator and the timing
loop, because constants and unused bits reach across the unit boundaries in the
flat netlist. For example, the coefficient bits that are the same in every
phase reach the lanes' partial products, and bits 255:252 of every sample word
are zero. The flat netlist also has 121 fewer flip-flops, since registers that
hold a constant or repeat another register are removed.

Datapath arithmetic
-------------------

This section is the reference for the RTL and the reference model, which must
agree bit for bit. ``>>>`` is an arithmetic right shift (rounding towards minus
infinity), ``clamp(v, lo, hi)`` limits ``v`` to the range, and every quantity
is an integer.

Sector and samples
~~~~~~~~~~~~~~~~~~

A sector of ``L`` bits (1 to 36,864) is captured as ``S = 4b`` samples, where
``b`` is the number of beats from the start beat to the end beat. Sample ``i``
is ``x[i]``, a 6-bit two's-complement value. Sample ``i`` lies in word
``i / 42`` at bits ``6(i mod 42) + 5 : 6(i mod 42)``, and bits 255:252 of
every word are zero. For the interpolator, ``x[i] = 0`` wherever ``i < 0`` or
``i >= S``.

Positions
~~~~~~~~~

Positions are in units of 2^-16 sample. The nominal step is one bit period,
``NOM = 9/8 x 65,536 = 73,728``. The pass has ``G = ceil(L/P)`` groups of P
outputs, and output ``j = gP + k`` is lane ``k`` of group ``g``. Its position is

  ``pos[g][k] = acc[g] + k x NOM``

with ``acc[0] = 0``. The integer sample index is ``n = pos >>> 16`` and the
phase is ``mu = (pos mod 65,536) >>> 11`` (0 to 31). The RTL holds ``acc`` as a
word index, an offset from 0 to 41 within the word and a 16-bit fraction,
which is the same number.

Interpolation
~~~~~~~~~~~~~

The output of lane ``k`` is

  ``z = sum over t = 0..7 of C[mu][t] x x[n - 3 + t]``

  ``y = clamp((z + 16) >>> 5, -128, 127)``

``y`` is an 8-bit two's-complement sample, four times the input scale. Outputs
``j >= L`` of the last group are masked: they are not sent, and their error is
zero.

Coefficients
~~~~~~~~~~~~

``C[m][t]`` is a windowed sinc for the distance ``d = t - 3 - m/32`` from tap
``t`` to the interpolation point:

  ``h = sinc(d) x w(d)``, with ``sinc(d) = sin(pi d)/(pi d)``, ``sinc(0) = 1``, and
  ``w(d) = 0.5 + 0.5 cos(pi d / 4.5)``

Each phase is normalised to a sum of 128: ``C[m][t] = round(128 h / sum(h))``,
rounding halves away from zero. Then ``128 - sum(C[m])`` is added to the tap with
the largest ``h`` (the lower ``t`` on a tie), so that every phase has a gain of
exactly 1. The values fit 9-bit two's complement. The table is generated into
the package ``datr_coef_pkg`` by a script, and the model computes it with the
same rule.

Error detector
~~~~~~~~~~~~~~

Soft value ``j`` of the stored set belongs to output ``j``. Its hard bit ``h``
(bit 2) and reliability ``r`` (bits 1:0) give the decision
``d[j] = h ? -r : r``. The Mueller-Muller error of output ``j`` is

  ``e[j] = y[j] x d[j-1] - y[j-1] x d[j]``

with ``y[-1] = d[-1] = 0``, and ``e[j] = 0`` for a masked output. The group's
error is ``esum[g]``, the sum of the errors of its P outputs.

Loop filter and slip detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the settings that the pass copied at its start, for each group ``g``:

* ``integ[g] = clamp(integ[g-1] + ((esum[g] x KI) >>> KI_SHIFT), -32,768, 32,767)``, with ``integ[-1] = 0``
* ``prop[g] = (esum[g] x KP) >>> KP_SHIFT``
* ``corr[g] = clamp(integ[g] + prop[g], -65,536, 65,535)``
* ``s' = clamp(s[g-1] + esum[g] - (s[g-1] >>> LEAK), -524,288, 524,287)``, with ``s[-1] = 0``
* if ENABLE and ``s' > THRESHOLD``: ``slip[g] = +NOM`` and ``s[g] = 0``
* else if ENABLE and ``s' < -THRESHOLD``: ``slip[g] = -NOM`` and ``s[g] = 0``
* else ``slip[g] = 0`` and ``s[g] = s'``
* ``c[g] = corr[g] + slip[g]``

A slip of ``+NOM`` moves the pointer on by one bit period, so one output is
deleted; ``-NOM`` inserts one. The pass still sends exactly ``L`` outputs.

The detector also counts the slips of the pass. ``deleted`` is the number of
groups with ``slip[g] = +NOM`` and ``inserted`` the number with
``slip[g] = -NOM``, over every group ``g`` of the pass, the last one included.
Each count stops at 255. Both start at zero in the first cycle of the pass and
take a group's slip from the detector's registered decision while the group
is in pipeline stage 10, because the decision itself settles too late in the
cycle for a further adder (it missed setup by 236 ps at SS when the counts
were taken in stage 9). In the cycle after the counts take the last group, a
complete pass copies both counts to ``SLIPS`` and raises PASS_DONE (cycle
``G + 25`` with the decoder always ready, see "Pass length").

Phase accumulator
~~~~~~~~~~~~~~~~~

  ``acc[g+1] = acc[g] + P x NOM + c[g-12]``, with ``c[m] = 0`` for ``m < 0``

The correction made from group ``g`` therefore reaches group ``g + 13`` and no
earlier one. The smallest step, at P = 3, is ``221,184 - 65,536 - 73,728 =
81,920``, so the pointer never moves backwards and the fetch can prefetch in
order.

Timing loop pipeline
--------------------

The loop makes one update a cycle. From the accumulator through the window,
the interpolator, the error detector and the loop filter back to the
accumulator it takes 13 cycles, which fixes the delay in the recurrence above.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - phase accumulator: word index, offset 0 to 41 and 16-bit fraction; add the step, wrap the offset at 42 and step the word index
   * - 1
     - lane positions: integer offset and 5-bit phase of every lane
   * - 2 to 3
     - window read and alignment: a common span of P + 9 samples, then each lane's 8 samples
   * - 2 to 4
     - coefficient select for every lane, in parallel
   * - 4 to 6
     - 8 products, adder tree, rounding and saturation
   * - 7
     - lane outputs registered, and sent to the output packer
   * - 8 to 9
     - error per lane from outputs and soft decisions, summed over the lanes
   * - 10 to 11
     - proportional and integral paths
   * - 12
     - new step with any slip, applied at the next accumulator update

The pipeline advances as one unit. When the window, the soft values or the
output FIFO's space is short, a stall is decided one cycle ahead, registered,
and holds every stage through its clock gates. No bubble enters the loop, so a
pass's outputs depend only on the sector, the soft set and the settings, never
on ``dec_out_ready`` or on the phase of ``clk_dec``.

The loop runs only while it has a group to issue or a group in flight.
``loop_active`` falls in the cycle after the last group leaves the loop filter,
or after ABORT or a ``clk_core`` reset, and it then closes the clock gates of
the loop, the fetch and the interpolator until the next pass starts. While the
loop is idle, every flag that travels with a group (valid, first and last) is
clear, so no stale flag waits in a stage for the next pass.

Pass length
~~~~~~~~~~~

A pass takes ``G`` issue cycles, one per group, plus a fill: the window
prefetch before the first group issues, the nine stages to the lane outputs,
the output packer and the FIFO write. With the decoder always ready no stall
occurs after the first group. The budget is ``36,864/P + 184`` cycles for a
full sector, 7,556 at P = 5, the value that synthesis chose.

With the decoder always ready, the length is exact. Counting the first cycle
of PASS as cycle 1, the window is full in cycle 14, group 0 issues in cycle 15
and reaches the lane outputs in cycle 22, and each later group follows one
cycle after the one before. The output packer writes the last beat in the
cycle after the last group arrives, so at every P from 3 to 5 ``PASS_CYCLES``
is ``G + 22`` (7,395 for a full sector at P = 5). It is ``G + 23`` when the
last group both completes a beat and starts another, which happens when
``8 x (floor(P(G - 1)/8) + 1) < L`` (for example ``L = 60`` at P = 5), because
the packer then writes two beats from that group on consecutive cycles.
PASS_DONE and ``SLIPS`` follow in cycle ``G + 25`` in either case (7,398 for
a full sector at P = 5), once the slip counts have taken the last group.

Unit interfaces
---------------

These signals join the units inside ``datr``. All are in ``clk_core`` unless
marked. Resets are active low and already synchronized into their domain.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``core_rst_n``, ``cfg_rst_n``, ``dec_rst_n``
     - reset synchronizers
     - all
     - each reset synchronized in its own domain
   * - ``dec_rst_core_n``
     - reset synchronizer
     - ctrl, soft store, output
     - ``rst_dec_n`` synchronized into ``clk_core``
   * - ``core_rst_dec_n``
     - reset synchronizer (``clk_dec``)
     - soft store, output
     - ``rst_core_n`` synchronized into ``clk_dec``
   * - ``cap_wr_en``, ``cap_wr_addr[9:0]``, ``cap_wr_data[255:0]``
     - capture
     - sample store
     - word write
   * - ``smp_rd_en``, ``smp_rd_addr[9:0]``
     - fetch
     - sample store
     - word read request
   * - ``smp_rd_valid``, ``smp_rd_data[255:0]``
     - sample store
     - fetch
     - read data, exactly four cycles after the request
   * - ``soft_rewind``
     - ctrl
     - soft store
     - pulse at pass start: the next value read is value 0
   * - ``soft_ready``, ``soft_values[3P-1:0]``
     - soft store
     - loop
     - the next group's values (value ``gP`` in bits 2:0) are shown, and a take in this cycle and in the next both succeed
   * - ``soft_take``
     - loop
     - soft store
     - the shown group is consumed; the next is shown in the next cycle
   * - ``out_valid``, ``out_lanes[8P-1:0]``, ``out_mask[P-1:0]``, ``out_last``
     - loop
     - output
     - one group of lane outputs, the lanes below ``L``, and the last group
   * - ``out_space_ok``
     - output
     - loop
     - registered; when high, the loop may deliver one group in each of the next two cycles
   * - ``out_frame_written``
     - output
     - ctrl
     - pulse in the cycle in which the last beat of the frame is written into the FIFO
   * - ``pass_start``, ``pass_abort``
     - ctrl
     - fetch, loop, output, soft store
     - pulses; the copied length, captured count and settings are stable from ``pass_start`` to the end of the pass
   * - ``out_busy``
     - output (``clk_dec``, synchronized)
     - ctrl
     - the ``clk_dec`` side has not finished its frame
   * - ``sector_length[15:0]``, ``captured_samples[15:0]``
     - ctrl
     - fetch, loop, soft store, output
     - ``L`` and ``S`` of the held sector, stable while it is held
   * - ``cap_enable``
     - ctrl
     - capture
     - level: the state is ARMED or CAPTURE, so start beats may begin a capture
   * - ``cap_active``, ``cap_done``, ``cap_error``, ``cap_beats[13:0]``, ``cap_tag[7:0]``, ``cap_last_tag[7:0]``, ``cap_length[15:0]``
     - capture
     - ctrl
     - CAPTURE state, its end (held, with beat count, sector number and copied length) or failure (pulses), and the number of the latest start marker
   * - ``soft_accept``, ``soft_hold``, ``soft_clear``
     - ctrl
     - soft store
     - levels for FROZEN and PASS, and a pulse that clears the soft-set flag (FREEZE, RELEASE, pass start)
   * - ``soft_full``, ``load_active``, ``load_done``, ``load_error``
     - soft store
     - ctrl
     - the soft-set flag, a load in progress, and pulses at a load's end
   * - ``cmd_toggle[3:0]``, ``cmd_tag[7:0]``
     - regs (``clk_cfg``)
     - ctrl
     - one toggle per command (RELEASE, FREEZE, START, ABORT) and the tag, stable when a toggle changes
   * - ``evt_level[6:0]``, ``evt_ack[6:0]``
     - ctrl, regs
     - regs, ctrl
     - event levels in EVENTS bit order, held until acknowledged, and their acknowledges
   * - ``set_sector_length[15:0]``, ``set_loop_gains[31:0]``, ``set_slip[31:0]``
     - regs (``clk_cfg``)
     - capture, ctrl, loop
     - register values, copied where the interface description says
   * - ``slip_counts[15:0]``, ``slip_counted``
     - loop
     - ctrl
     - the slips of the pass so far (inserted in bits 15:8, deleted in bits 7:0), and a level that is set once the counts have taken the last group and cleared at pass start
   * - ``status_*``
     - ctrl (``clk_core``)
     - regs
     - the ``clk_core`` fields of STATUS, ``PASS_CYCLES``, ``CAPTURED`` and ``SLIPS``

Rules between units
~~~~~~~~~~~~~~~~~~~

The units keep the following rules in every state. The unit checks of the
testbench watch them in every run on the RTL.

* ``core_rst_n`` stays low for at least eight ``clk_core`` cycles, which the
  minimum reset length ensures. In the cycle after a reset cycle,
  ``pass_start``, ``loop_active`` and ``loop_advance`` are low.
* ``loop_active`` rises only in the cycle after ``pass_start``, and always
  does so. ``loop_advance`` is high only when ``loop_active`` and
  ``window_ready`` were high in the cycle before, and that cycle was not a
  pass start.
* A pass starts only after ``loop_active`` has been low for at least six
  cycles, because every pass needs a new complete soft load and the end of the
  previous output frame. The read line of the fetch, which holds the requests
  of the last five cycles, is therefore empty at every pass start, and the
  window fill of every pass takes the same cycles.
* Capture writes and pass reads never meet in the sample store, because the
  capture packer writes only in ARMED and CAPTURE and the fetch reads only in
  PASS. The store would give the write priority.
* After a ``clk_core`` reset, the soft-value store does not read its macros
  until the first pass starts, since they hold no complete set before then.
  After that, it reads the next word in the cycle after the staged word moves
  into the buffer, unless a load write holds the macros or a pass starts.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - source
   * - ``clk_core``
     - 925 ps
     - 28 ps
     - read-channel clock generator
   * - ``clk_cfg``
     - 1,850 ps
     - 56 ps
     - SoC clock controller, 2:1 with ``clk_core``
   * - ``clk_dec``
     - 1,000 ps
     - 30 ps
     - decoder PLL, asynchronous
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - tester, shift mode only

Hold uncertainty is 8 ps on every clock. ``clk_core`` and ``clk_cfg`` are
timed both ways, and no synchronizer stands between them. A command goes from
the register file to ``clk_core`` as a toggle. The ``clk_core`` detector holds
a copy of each toggle, and fires when they differ. While either side is in
reset, and for one ``clk_core`` cycle after, it loads the toggle into its copy
and fires nothing, so a reset of one side never creates a command. An event
goes from ``clk_core`` to the register file as a level that is held until the
register file returns an acknowledge level. The register file's copy is
cleared by its own reset, so an event that is pending through a ``clk_cfg``
reset is reported once after it.

``clk_dec`` is crossed only through the two FIFOs (Gray pointers, one
two-flop synchronizer per bit), through synchronized resets, and through the
synchronized levels of the soft-load and output-frame handshakes. Each such
path is constrained with ``set_max_delay -ignore_clock_latency`` of one period
of the faster clock, with ``set_false_path -hold``.

Soft-load handshake
~~~~~~~~~~~~~~~~~~~

``clk_core`` sends two levels to ``clk_dec``: ``soft_accept`` (state FROZEN)
and ``soft_hold`` (state PASS). The ``clk_dec`` side is ready when the FIFO has
room and ``soft_accept`` is high. It also keeps ``mid_load`` (a beat without the
last mark has been taken), reset only by ``rst_dec_n``. With ``mid_load`` high,
``soft_accept`` low and ``soft_hold`` low, it takes the rest of the load and
discards it up to its last mark. On the ``clk_core`` side, FIFO entries are
stored in FROZEN, kept in PASS, and discarded in every other state.

``clk_core`` raises the level that asks for the discard only after two whole
cycles outside FROZEN and PASS, and cycles in a ``clk_core`` reset do not
count, so that neither a state change nor the end of a reset is taken for one.

Output-frame handshake
~~~~~~~~~~~~~~~~~~~~~~

The output FIFO's pointers on both sides are reset only by ``rst_dec_n``, so
that a ``clk_core`` reset never moves a pointer under a frame that is being
read. At pass start ``clk_core`` holds the frame length (in beats) stable and
raises ``frame_req``. The ``clk_dec`` side sees it, takes the length and raises
``frame_busy``, and ``clk_core`` drops ``frame_req`` when it sees
``frame_busy``. ``clk_core`` also holds ``frame_abort``, whose reset value is 1,
from the abort of a running pass or a ``clk_core`` reset until it sees
``frame_busy`` low. The ``clk_dec`` side counts the beats that it presents. On
``frame_abort`` it stops reading the FIFO, holds a presented beat until taken,
and sends zero beats up to the frame length. Then it sets its read pointer to
the synchronized write pointer, which is still because no pass runs, and drops
``frame_busy``. A new pass waits until ``frame_busy`` is low.

Resets
------

Each reset is synchronized in its own domain by ``datr_reset_sync`` and used
as a synchronous reset, because ASAP7's scan flip-flop has no asynchronous
reset. The minimum length is 16 ns, and 16 ``clk_dec`` cycles when ``clk_dec``
runs below 1.0 GHz. At 1.0 GHz it covers 17 ``clk_core``, 8 ``clk_cfg`` and
16 ``clk_dec`` cycles: the two-stage synchronizer of the reset's own domain,
three cycles for each other domain's view of it, and the FIFO's reset on both
sides. Every clock gate's functional enable includes its domain's reset, so
every register bank is clocked while its reset is asserted.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks timed
   * - func
     - 0
     - 0
     - ``clk_core``, ``clk_cfg``, ``clk_dec``
   * - shift
     - 1
     - 1
     - ``scan_clk``

Every flip-flop is a scan flip-flop (SDFH, output QN only, so the chain
inverts at every stage) in one of 16 chains balanced within 5%. Chains are cut
from one list that runs domain by domain and then by location, with a DLLx1
lockup latch wherever a chain changes clock domain. Chip enable and write
enable of every macro are forced inactive while ``scan_en`` is high. The
flow gates the end of each chain with ``scan_en`` ahead of its ``scan_out``
port buffer, so ``scan_out`` is low in functional mode, as the RTL ties it.

RTL freeze
----------

The RTL in ``rtl/`` was frozen at commit ``7eafe88``, the last change that the
flow's reports called for (the output clock-gate enables, whose setup from
``dec_out_ready`` missed after the tree). The sign-off run and the own
checks of a layout judge the RTL that it was built from. After the freeze an
RTL change needs a reason from a report, a review or a failing test, and is
listed here with that reason.

One functional change has been made since the freeze. The slip detector
counts the slips of each pass into ``SLIPS``, and PASS_DONE is raised once the
counts are final (section "Loop filter and slip detector"), so that a retry
policy can see how hard the loop had to work. The change is in ``datr``,
``datr_ctrl``, ``datr_loop``, ``datr_loop_filter`` and ``datr_regs``, and its
review findings are DR13 and DR15 of the design review.
