Integration notes
=================

Zarautz-DATR is delivered as one hardened block, ``datr``, for the read
channel. The front end's samples enter on its north edge, the LDPC decoder's
two streams use its south edge, the AXI4-Lite port of the SoC fabric is on
its east edge and the scan ports are on its west edge. This page tells you
what the block expects from the chip around it. The ports and registers are
described in the interface description, the plan and its budgets in the
specification, and the delivered files in the hand-off description.

Changes in release 2.0.1
------------------------

Release 2.0.1 keeps release 2.0's ports, pin places, outline, macro places,
power grid, register map and behaviour. What changes for you is the
following:

* The shift-mode constraints hold ``scan_en`` at 1 on its loads but the
  clock gates, so that shift mode times every register behind a gate (see
  "Port budgets" below). Release 2.0's resolved ``datr_shift.sdc`` timed
  hold at 259 cell pins at SS against 7,716 in func mode.
* The database is built again, and a last repair stage mends the slew of
  a few high-fanout nets and puts the scan-out gates behind the ``scan_en``
  port buffer. Every hand-off view is written again from release 2.0.1's
  database (run record 021), which is signed off. Take all of them in
  place of release 2.0's, since instance names differ.
* The scan chains keep their lengths (376 to 377 flip-flops) and four
  lockup latches. Their order comes from the stitch stage, which runs
  before the point where the rebuild departs from release 2.0; it was not
  compared with release 2.0's chain listing, which was not kept.

Release 2.0.1's database gives, at SS: insertion 310.1 ps on ``clk_core``,
283.1 ps on ``clk_cfg``, 179.5 ps on ``clk_dec`` and 339.9 ps on
``scan_clk``, and skew 59.3, 22.4, 36.3 and 60.2 ps. Its worst hold at FF is
+8.0 ps in functional mode (an input path from ``fe_sample`` to the capture
packer) and +9.6 ps in shift mode, close to the 4 to 6 ps that a block's
hold can lose in flat timing at the top, so time hold at FF flat, with the
block's SPEF, before you sign off the chip. Its power on the workload at TT
is 81.97 mW, and its static drop 1.16% on VDD and 1.48% on VSS.

Changes in release 2.0
----------------------

Release 2.0 is a full-layer revision of the block. It keeps the ports, the pin
places, the outline (389.9 x 114.5 um), the macro places and the power grid of
releases 1.1 and 1.2, and the register map and behaviour of release 1.2. What
changes for you is the following:

* The hand-off views are written again from release 2.0's database (run
  record 020, run B: ``make signoff`` in a clean checkout of ``22300b6``),
  which is signed off. Take them in place of release 1.2's.
* Spare cells are placed over the standard-cell rows for later metal-only
  fixes. Such a fix changes only wires and vias on M1 to M7 and leaves M8 and
  M9 untouched.
* The scan chains are stitched again. There are still 16 chains, now of 376
  to 377 flip-flops each with the 102 spare flip-flops at their ends, and four
  lockup latches, so the tester's chain patterns change.

The clock, hold, power and IR figures further down this page are those of
releases 1.1 and 1.2. Release 2.0's database (run record 020, run B) gives,
at SS: insertion 309.7 ps on ``clk_core``, 285.3 ps on ``clk_cfg``, 182.8
ps on ``clk_dec`` and 339.3 ps on ``scan_clk``, and skew 61.0, 24.0, 39.3
and 61.0 ps. Its worst hold at FF is +2.1 ps in functional mode (registers
of the fetch unit's second slot), less than the 4 to 6 ps that a block's
hold can lose in flat timing at the top, so time hold at FF flat, with the
block's SPEF, before you sign off the chip; in shift mode it is +8.7 ps. Its
power on the workload at TT is 81.97 mW, and its static drop 1.15% on
VDD and 1.47% on VSS.
Balance your tree to the insertion figures of the release you take.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation at the block's pins
   * - ``clk_core``
     - 925 ps
     - read-channel clock generator, the front end's sample clock divided by 4
     - reference for ``clk_cfg``
   * - ``clk_cfg``
     - 1,850 ps
     - SoC clock controller, ``clk_core`` divided by 2 (the sample clock divided by 8)
     - rising edges on every second rising edge of ``clk_core``, timed both ways with it
   * - ``clk_dec``
     - 1,000 ps
     - decoder PLL
     - asynchronous, any phase
   * - ``scan_clk``
     - 10 ns
     - tester
     - shift mode only

The block uses rising edges only. The constraints create ``clk_core`` and
``clk_cfg`` at their own pins with no offset between them, so the paths
between the two domains (142 endpoints of commands, events and settings) are
timed as if both edges reach the pins at the same time. You must deliver
``clk_cfg`` with its rising edges aligned to those of ``clk_core`` at the
pins. The block's 8 ps hold uncertainty is the only allowance for an offset.
If ``clk_cfg`` arrives early it eats the hold slack from ``clk_cfg`` to
``clk_core``, and if it arrives late it eats the hold slack the other way
(see "Layout figures" below). Each offset also takes the same amount from the setup
slack of the paths in the opposite direction.

The ``cfg_`` ports are timed against ``clk_cfg`` itself. Launch and capture
them in the fabric on ``clk_cfg``, or on a clock of the same phase, and not on
``clk_core``.

``clk_dec`` needs no phase relation to the others. It crosses into the block
only through the two FIFOs (Gray pointers, two-flop synchronizers) and
through synchronized resets and handshake levels. It is timed at 1,000 ps, so
it must not run faster than 1.0 GHz.

The port budgets count from the mean clock arrival at the block's port
registers, so your top-level clock tree must allow for the block's insertion
delay. The Liberty models carry it as the minimum and maximum clock-tree path
of each functional clock at each corner.

Resets
------

The three resets (``rst_core_n``, ``rst_cfg_n`` and ``rst_dec_n``) are active
low and asynchronous at the pins. Inside, each is synchronized by a
two-stage synchronizer in every domain that uses it and acts as a
synchronous reset, so the clocks must run while a reset is asserted.

Hold each reset low for at least 16 ns, and for at least 16 ``clk_dec`` cycles
when ``clk_dec`` runs below 1.0 GHz, with ``clk_core``, ``clk_cfg`` and
``clk_dec`` running. This covers 17 ``clk_core``, 8 ``clk_cfg`` and 16
``clk_dec`` cycles, which is the synchronizer of the reset's own domain, three
cycles for each other domain's view of it, and the reset of both sides of each
FIFO. Any longer reset is allowed.

No order is required. At power-up you can assert all three together and
release them in any order once the clocks run. Each reset may also be applied
alone, in any cycle, and its effect is given in the interface description,
section "Resets". Note these effects at the boundary:

* No port accepts a transfer while the logic behind it is in reset, or within
  four cycles of its clock after the reset ends. ``dec_soft_ready`` stays low
  while either ``clk_core`` or ``clk_dec`` is in reset.
* While ``clk_core`` is in reset, a write to ``CONTROL`` is answered with
  SLVERR.
* Reset the master's side of the ``cfg_`` port with ``rst_cfg_n``, because
  AXI4-Lite has one reset for both sides of a port. Which requests are
  carried out around the fall of the pin is given in the ``rst_cfg_n`` row of
  the interface description, section "Resets".
* A ``clk_core`` reset alone does not cut the output frame. The block
  completes the frame with zero beats, so the decoder must go on taking beats
  to the frame's length.
* A ``clk_dec`` reset drops the output frame, so the decoder must drop its
  count of that frame as well.

The reset nets need no timing against any clock at the top. The block bounds
each reset pin to the first stage of its synchronizers by one period of the
synchronizing clock, with no hold check. In shift mode the tester holds the
resets steady.

Port budgets
------------

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's port registers. An input delay is the latest time at
which the chip's path delivers the data at the pin, and an output delay is
the time that the chip's path needs after the pin. Every minimum delay is
0 ps. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - mode
     - input delay
     - output delay
   * - north
     - ``fe_sample``, ``fe_valid``, ``fe_sector_start``, ``fe_sector_end``
     - ``clk_core``
     - func
     - 370 ps
     -
   * - south
     - ``dec_soft_data``, ``dec_soft_valid``, ``dec_out_ready`` in;
       ``dec_soft_ready``, ``dec_out_data``, ``dec_out_valid`` out
     - ``clk_dec``
     - func
     - 400 ps
     - 450 ps
   * - east
     - ``cfg_*``, including ``cfg_irq``
     - ``clk_cfg``
     - func
     - 1,020 ps
     - 1,020 ps
   * - west
     - ``scan_in``, ``scan_en`` in; ``scan_out`` out
     - ``scan_clk``
     - shift
     - 2,000 ps
     - 2,000 ps
   * - north, south, east
     - ``fe_*``, ``dec_*``, ``cfg_*`` and the resets
     - ``scan_clk``
     - shift
     - 2,000 ps
     - 2,000 ps

In func mode ``scan_in`` has only a nominal budget against ``clk_core``,
because it reaches only the scan inputs of the flip-flops, which that mode
does not use. ``scan_mode`` is held constant in each mode and ``scan_en`` in
func mode, so they have no budget there and must not change while the block
runs in a mode.

In shift mode the resolved file holds ``scan_en`` at 1 on each of its loads
inside the block but the clock gates, pin by pin, because OpenSTA passes no
clock edge through an ICG whose ``SE`` or ``ENA`` is held at 1. The port then
carries the scan budget to the gates' ``SE`` and ``ENA`` pins. Hold the top's
scan enable in the same way and not at a port, or every register behind a
clock gate goes untimed without a warning.

Supply grid
-----------

The block has two supply nets, ``VDD`` and ``VSS``. Their pins are the block's
own M9 straps, which run north to south across the whole height of the block.
There are 19 pin shapes of each net on M9, the straps 1.6 um wide at a pitch of 21.6 um, and each
``VSS`` strap lies 2.0 um west of a ``VDD`` strap. In the abstract of the final
layout the first ``VSS`` strap starts 5.36 um and the first ``VDD``
strap 7.36 um from the west edge of the die. The abstract obstructs M1 to M9
over the whole outline, so the chip's grid connects to the pin shapes and
does not route across the block.

The block's IR drop was computed with every one of the 38 pin shapes held at
the ideal supply. Connect the chip's grid to every strap. A strap that is left
out, or fed from one end only, raises the drop inside the block above the
figure given here.

The block takes 81.1 mW at TT on the bench's sustained workload in the final
layout (run record "scan_clk balanced to clk_core, rebuilt from a clean
checkout"), which is about 116 mA on each rail at 0.7 V. The IR analysis feeds
each macro with its Liberty power plus the specification's figure (6 mW for
each 256x256 and 2 mW for each 64x64, all active), 69.7 mW for the eight
macros. The block's own static drop, from its M9 pins to the worst cell or
macro pin, is 1.44% on ``VDD`` and 1.52% on ``VSS`` (10.1 and 10.6 mV), against
the block's limit of 2.5%. Each FIFO macro has a supply stack of its own from
its M4 pins to the M9 straps above it. The drop of the chip's grid up to the M9 pins adds to it, so the
chip's budget for each rail must cover both levels.

Pin order
---------

The pin order is the pin-order view of the hand-off (``datr_pins.csv``,
described in the hand-off description, section "Pin table"). It has one row
for each signal bit. You read each row as follows:

* ``port`` is the port name with its bit in brackets.
* ``edge`` is ``north``, ``east``, ``south`` or ``west``.
* ``layer`` is the pin's metal layer. Pins on the north and south edges are
  on M5, and pins on the east and west edges are on M4.
* ``index`` is the place in order along the edge, from 1, and
  ``position_um`` is the centre of the pin along the edge, measured from the
  die's south-west corner. Along the north and south edges the order runs
  from west to east, and along the east and west edges from south to north.
* ``clock_domain`` is the clock that times the port in func mode, ``clock``
  for a clock pin and ``asynchronous`` for a reset. It follows from the
  port's prefix, as in the table below.

.. list-table::
   :header-rows: 1

   * - prefix
     - clock domain
     - edge
   * - ``fe_``
     - ``clk_core``
     - north
   * - ``dec_``
     - ``clk_dec``
     - south
   * - ``cfg_``
     - ``clk_cfg``
     - east
   * - ``scan_``
     - ``scan_clk`` (shift mode)
     - west
   * - ``clk_``
     - the clock itself
     - ``clk_core``, ``clk_cfg``, ``scan_clk`` north, ``clk_dec`` south
   * - ``rst_``
     - asynchronous
     - ``rst_core_n`` north, ``rst_dec_n`` south, ``rst_cfg_n`` east

``clk_core``, ``clk_cfg``, ``scan_clk`` and ``rst_core_n`` stand together at
the middle of the north edge, and ``clk_dec`` and ``rst_dec_n`` among the
``dec_`` pins on the south edge, between the two FIFO macros. The pin placer
chooses the order of the other pins for each layout, so the bits of a bus are
not in bit order and their places can move from one layout to the next. Take
the order from the view of the database that you integrate. The pins of a group
can also be packed closely. In the final layout the 27 ``fe_`` pins lie
between 165.0 and 167.5 um on the north edge, and the 132 ``dec_`` pins between
191.8 and 220.6 um on the south edge.

``VDD`` and ``VSS`` are not in the pin-order view, since their pins are the M9
straps.

Layout figures
--------------

The figures below come from release 1.2's layout, run record "Release 1.2:
the SLIPS register as a functional ECO" (``make clock-report``, ``make
hold-report`` and the sign-off runs on the ECO database). Release 1.1's
figures, from run record "scan_clk balanced to clk_core, rebuilt from a
clean checkout", follow in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay of ``clk_core``
     - 312.1 ps (311.0)
     - 246.0 ps (245.0)
     - 212.4 ps (211.7)
   * - insertion delay of ``clk_cfg``
     - 279.8 ps (279.4)
     - 222.2 ps (221.8)
     - 192.1 ps (191.7)
   * - insertion delay of ``clk_dec``
     - 180.5 ps
     - 139.8 ps
     - 119.2 ps
   * - insertion delay of ``scan_clk`` (shift mode)
     - 341.7 ps (340.6)
     - 268.1 ps (267.1)
     - 230.7 ps (230.1)
   * - worst hold slack, ``clk_cfg`` to ``clk_core``
     - 33.4 ps (29.8)
     - 18.2 ps (15.4)
     - 3.4 ps (1.3)
   * - worst hold slack, ``clk_core`` to ``clk_cfg``
     - 87.6 ps (82.4)
     - 57.7 ps (54.4)
     - 37.0 ps (34.6)
   * - worst hold slack at an SRAM pin (estimate)
     - 70.3 ps
     - 31.1 ps
     - 8.3 ps

The power at TT on the bench workload is 81.1 mW (estimate), and the static
IR drop 1.44% on ``VDD`` and 1.53% on ``VSS`` (estimate).

Estimates
---------

The SRAM macros (``fakeram7_256x256`` and ``fakeregfile_64x64``) have a typical
Liberty view only, which serves every corner, and the constraints derate the
macros' delays and checks by 10% for it. These figures rest on those views and
are estimates:

* the setup and hold slack of every path to or from a macro pin, at every
  corner, and the hold buffers placed at the macro inputs,
* the skew of each clock domain, since the macros' clock pins count as sinks,
* the block's power, in which each macro counts at the specification's
  figure (6 mW or 2 mW, all active) and not from a model, and
* the IR drop at that power.

The power also leaves out glitches, because its activity comes from a
simulation without cell delays. The macros have no layout in the kit, so
their cells in the block's GDS are empty, as the hand-off description states.

What the Liberty models leave out
---------------------------------

The models ``datr_ss.lib``, ``datr_tt.lib`` and ``datr_ff.lib`` hold a setup
and a hold check for each synchronous input that the block reads, a
clock-to-output arc for each functional output that is not constant, and the
clock-tree paths of ``clk_core``, ``clk_cfg`` and ``clk_dec``. They leave out
the following:

* Shift mode. ``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in`` and
  ``scan_out`` have no arcs.
* Every path inside the block. A top-level timing run with the models
  therefore cannot show what an offset between the ``clk_core`` and
  ``clk_cfg`` pins costs on the paths between them. Time the block flat with
  ``datr.v`` and ``datr.spef`` for that.
* Hold arcs on the resets. ``rst_core_n`` and ``rst_dec_n`` have setup arcs
  against ``clk_core`` and ``clk_dec``, and ``rst_cfg_n`` against ``clk_cfg``,
  from the block's bounds on the asynchronous reset paths.
* Arcs on the inputs that the block does not read (``cfg_awaddr[1:0]``,
  ``cfg_araddr[1:0]`` and ``cfg_wdata[30:28]``) and on the constant outputs
  (``cfg_rdata[29:28]`` and ``cfg_rresp[0]``).
* Power. The models have no leakage or internal power.
* Design-rule limits. The pins carry no maximum transition or capacitance,
  and the clocks no minimum period or pulse width.
* Slew dependence at the inputs. Each corner's setup and hold values are
  single numbers at the input transition that the ``BUFx4_ASAP7_75t_R``
  driver gave at that corner.
* Separate parasitics per corner. ASAP7 has one set of extraction rules, so
  the three models differ only in the cells' Liberty.

Software sequence
-----------------

For each sector that the decoder fails on the fly:

1. Wait for CAPTURE_DONE, and read ``STATUS.STORED_TAG``.
2. Write FREEZE with that tag, or RELEASE with it if the decode passed.
3. Let the decoder send its soft decisions for the iteration. The block
   raises LOAD_DONE when a complete set is stored.
4. Write START. The pass runs once the set is stored, and PASS_DONE follows
   when the last beat has been written towards the decoder and the slip
   counts of the pass are final. After PASS_DONE, ``PASS_CYCLES`` and
   ``SLIPS`` hold the length and the slips of that pass, which a retry policy
   can use to judge how hard the timing loop had to work.
5. Repeat steps 3 and 4 for each retry, and write RELEASE with the tag when
   the decoder is done with the sector.

The decoder must count the output beats of each pass (``ceil(L/8)`` of them),
because the stream has no other framing.

Test modes
----------

In shift mode (``scan_mode`` and ``scan_en`` high) every register is in one of
16 scan chains between ``scan_in`` and ``scan_out``. Each scan flip-flop has
an inverting output, so the data at ``scan_out`` is inverted once for each
stage of the chain. Every SRAM's chip and write enables are held inactive
while ``scan_en`` is high. ``scan_out`` is held low in func mode.

The clock select beside each clock pin is a plain AND-OR gate. Change
``scan_mode`` only while ``scan_clk`` and the functional clocks are stopped
low, to avoid a short pulse on the trees. The registers hold scan data after
shift, so apply all three resets before functional operation.
