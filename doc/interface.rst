Zarautz-DATR interface
======================

This page gives everything that is seen at the ports and registers of ``datr``.
It is written so that you can verify the block from it without reading the RTL.
The numeric rules of the re-interpolation itself (positions, taps, coefficients
and the loop) are in the specification, section "Datapath arithmetic".

Ports
-----

Every input is sampled on the rising edge of its clock, and every output comes
from a register of its clock.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``clk_core``
     - 1
     - in
     -
     - 1.08 GHz (925 ps) core clock, the front end's sample clock divided by 4
   * - ``clk_cfg``
     - 1
     - in
     -
     - 540 MHz (1,850 ps); every rising edge coincides with a ``clk_core`` rising edge
   * - ``clk_dec``
     - 1
     - in
     -
     - 1.0 GHz decoder clock, asynchronous to the others
   * - ``scan_clk``
     - 1
     - in
     -
     - 100 MHz shift clock, used only while ``scan_mode`` is high
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_dec_n``
     - 1 each
     - in
     - none
     - active-low resets, asynchronous at the pin
   * - ``fe_sample``
     - 24
     - in
     - ``clk_core``
     - four 6-bit two's-complement samples, sample 0 (the earliest) in bits 5:0
   * - ``fe_valid``
     - 1
     - in
     - ``clk_core``
     - the beat on ``fe_sample`` is valid
   * - ``fe_sector_start``
     - 1
     - in
     - ``clk_core``
     - with ``fe_valid``, this beat is the first beat of a sector
   * - ``fe_sector_end``
     - 1
     - in
     - ``clk_core``
     - with ``fe_valid``, this beat is the last beat of a sector
   * - ``dec_soft_data``
     - 64
     - in
     - ``clk_dec``
     - 21 soft values, value i in bits 3i+2:3i (hard bit on top); bit 63 marks the last beat of a load
   * - ``dec_soft_valid``, ``dec_soft_ready``
     - 1 each
     - in, out
     - ``clk_dec``
     - valid/ready handshake of the soft stream
   * - ``dec_out_data``
     - 64
     - out
     - ``clk_dec``
     - eight re-timed 8-bit two's-complement samples, sample 0 in bits 7:0
   * - ``dec_out_valid``, ``dec_out_ready``
     - 1 each
     - out, in
     - ``clk_dec``
     - valid/ready handshake of the output stream
   * - ``cfg_*``
     -
     -
     - ``clk_cfg``
     - AXI4-Lite slave with 8-bit addresses and 32-bit data (AW, W, B, AR and R channels, no ``prot``)
   * - ``cfg_irq``
     - 1
     - out
     - ``clk_cfg``
     - high while any event bit is set whose enable bit is set
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - ``scan_clk``
     - scan chain inputs and outputs (the RTL ties ``scan_out`` low; the chains are inserted by the flow)
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - shift enable; also forces every SRAM's chip and write enable inactive
   * - ``scan_mode``
     - 1
     - in
     - static
     - selects ``scan_clk`` for every clock tree

A handshake transfer takes place in a cycle in which both valid and ready are
high. A presented beat (valid high) is held, with its data unchanged, until it
is taken.

Operation
---------

The block holds one sector at a time and goes through these states, shown in
``STATUS.STATE``.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - ARMED
     - no sector is held; the next start marker begins a capture
   * - 1
     - CAPTURE
     - samples are being written into the sample store
   * - 2
     - HELD
     - a complete sector is held, waiting for the verdict
   * - 3
     - FROZEN
     - the sector is kept for retries; soft loads are accepted and passes run from here
   * - 4
     - PASS
     - a pass is running

Capture
~~~~~~~

Every beat with ``fe_valid`` and ``fe_sector_start`` high increments the 8-bit
sector number (``STATUS.LAST_TAG``), whether or not the beat is captured, so
that software can name each sector. The first sector after a ``clk_core``
reset has number 1, and the number wraps from 255 to 0.

In ARMED, a start beat begins a capture. The sector length ``L`` (in bits) is
copied from ``SECTOR_LENGTH``, and the expected number of beats is
``B = ceil(9L/32)``. Every beat with ``fe_valid`` high, from the start beat on,
is written into the sample store. The end beat is accepted if its beat number
``b`` (the start beat is beat 1) lies within ``B - T`` to ``B + T``, where
``T = floor(B/128) + 1``. The tolerance lets a sector whose disk speed differs
from nominal by up to about 0.75% be held whole. The sector is then HELD with
``4b`` captured samples (``CAPTURED``), its number becomes ``STATUS.STORED_TAG``,
and CAPTURE_DONE is raised. ``STATUS.STORED_TAG`` and ``CAPTURED`` keep these
values, through a RELEASE or a failed capture, until the next sector is held or
a ``clk_core`` reset.

A capture fails, raises CAPTURE_ERROR and returns to ARMED when:

* the end beat comes before beat ``B - T``, or
* beat ``B + T`` arrives without the end marker (that beat is the last one written).

A start beat during CAPTURE restarts the capture at word 0 with the new sector.
A beat with both markers is a sector of one beat. Beats that arrive in HELD,
FROZEN or PASS are not captured.

The front end has no ready, so a beat in the first four ``clk_core`` cycles
after a ``clk_core`` reset ends may be dropped. A start beat among them may be
counted in ``STATUS.LAST_TAG`` without beginning a capture.

Commands
~~~~~~~~

Software writes commands to ``CONTROL``. RELEASE and FREEZE carry the number of
the sector that they are meant for in ``CONTROL.TAG``, and are rejected when it
differs from ``STATUS.STORED_TAG``. A rejected command changes nothing and
raises CMD_REJECTED. The commands of one write are taken in the order ABORT,
RELEASE, FREEZE, START. A write with both RELEASE and FREEZE set is answered
with SLVERR and has no effect.

.. list-table::
   :header-rows: 1

   * - command
     - ARMED, CAPTURE
     - HELD
     - FROZEN
     - PASS
   * - RELEASE
     - rejected
     - to ARMED
     - to ARMED; the soft set and a pending START are dropped
     - accepted, and takes effect when the pass ends
   * - FREEZE
     - rejected
     - to FROZEN; clears the soft set
     - stays FROZEN and clears the soft-set flag. A load in progress goes on,
       and its last mark sets the flag again with LOAD_DONE.
     - accepted, no effect (the sector stays frozen)
   * - START
     - rejected
     - rejected
     - START becomes pending
     - rejected
   * - ABORT
     - clears a pending START
     - clears a pending START
     - clears a pending START
     - ends the pass at once (PASS_ABORTED), then as at the end of a pass

A pass starts in the first cycle in which the state is FROZEN, START is
pending, the soft-set flag (``STATUS.SOFT_FULL``) has been set since the cycle
before, the output stream has finished its previous frame (``STATUS.OUT_BUSY``
low), ``clk_dec`` is out of reset and no command reaches the sequencer.
Starting a pass clears START pending and the soft-set flag, so every pass needs
a new complete soft load. A pass copies ``LOOP_GAINS`` and ``SLIP`` in its
first cycle and keeps them to its end.

At the end of a pass, the state returns to FROZEN, or to ARMED if a RELEASE was
accepted during the pass. PASS_DONE is raised and ``PASS_CYCLES`` is updated
after a complete pass. An aborted pass raises PASS_ABORTED and leaves
``PASS_CYCLES`` unchanged.

A pass is complete when its last output beat is written into the output FIFO
with no abort in that cycle or before. ``PASS_CYCLES`` is written in that
cycle. A ``clk_dec`` reset that reaches ``clk_core`` in that cycle aborts the
pass. An ABORT that reaches the sequencer in that cycle comes too late: the
pass completes, and the ABORT acts as in FROZEN.

PASS_DONE waits for the slip of the last group, which is decided after the
last beat is written. The slip detector registers each group's decision as the
group moves on, and the counts take it one cycle later. ``SLIPS`` is written,
and PASS_DONE raised, in the ``clk_core`` cycle after the counts have taken
the last group of a complete pass. With the decoder always ready that is cycle
``G + 25`` of the pass, three cycles after the last beat when ``PASS_CYCLES``
is ``G + 22`` (7,398 against 7,395 for a full sector at P = 5) and two cycles
after it when ``PASS_CYCLES`` is ``G + 23``. A ``clk_core`` reset between the
last beat and that cycle clears ``PASS_CYCLES`` and ``SLIPS`` and raises no
PASS_DONE.

The state leaves PASS in the cycle of the last beat, so ``STATUS.STATE`` can
show FROZEN (or ARMED) two or three cycles before PASS_DONE. Commands in those
cycles act as in that state, and an ABORT or a ``clk_dec`` reset there no
longer touches the pass. A new pass cannot start in them, because the output
stream is still sending the frame.

Soft load
~~~~~~~~~

A load carries ``K = ceil(L/21)`` beats, with bit 63 set on the last one only.
Loads are taken only in FROZEN. In every other state ``dec_soft_ready`` is held
low, so a load that the decoder offers before FREEZE waits for it, and a load
offered during a pass waits for its end. Because the state crosses into
``clk_dec`` through a synchronizer, up to four beats can still be taken into
the soft FIFO after the state leaves FROZEN. They stay in the FIFO and are
stored after the pass, or are discarded after a RELEASE.

The first beat of a load clears the soft-set flag. A load whose last mark comes
exactly on beat ``K`` sets the flag and raises LOAD_DONE. A last mark on
another beat, or beat ``K`` without one, raises LOAD_ERROR. The flag then stays
clear, and the rest of that load, up to its last mark, is taken and discarded.
When a RELEASE or a ``clk_core`` reset interrupts a load, the rest of it, up to
its last mark, is also taken and discarded. A load of which a beat was taken
before the RELEASE reached the sequencer is discarded whole and raises no
event.

Output stream
~~~~~~~~~~~~~

A pass sends exactly ``L`` re-timed samples, eight per beat, in
``ceil(L/8)`` beats. In the last beat, lanes beyond ``L`` are zero. The frame
has no other framing, so the decoder counts beats.

When a pass ends early (ABORT, a ``clk_core`` reset, or a ``clk_dec`` reset),
the output stream behaves as follows.

* ABORT or a ``clk_core`` reset: a beat that is already presented is held until
  it is taken, and the frame is then completed with zero beats up to its full
  length. Beats that the pass had written but that were not yet presented are
  replaced by zero beats.
* A ``clk_dec`` reset: the frame is dropped, and ``dec_out_valid`` is low from
  the third ``clk_dec`` rising edge of the reset on, because the reset passes
  through the two-stage synchronizer of its domain first.

A new pass can start only once the previous frame is complete.

Resets
~~~~~~

Each reset must be held low for at least 16 ns, and for at least 16 ``clk_dec``
cycles when ``clk_dec`` runs below 1.0 GHz, with ``clk_core``, ``clk_cfg`` and
``clk_dec`` running.
That covers the two-stage synchronizer of each domain, the other domains' view
of it and the FIFO reset handshakes. Each reset may be applied alone, in any
cycle, and at any length above the minimum.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - aborts a running pass, invalidates the stored sector (ARMED), clears
       the soft-set flag, a pending START and the sector number, and empties
       the soft FIFO. The output stream completes its frame with zero beats.
       While it lasts, a write to ``CONTROL`` is answered with SLVERR.
       The reset raises no event (no PASS_ABORTED for a pass that it ends),
       and an event that is less than eight ``clk_core`` cycles old when the
       reset begins may be lost.
   * - ``rst_cfg_n``
     - returns ``EVENTS``, ``IRQ_ENABLE``, ``SECTOR_LENGTH``, ``LOOP_GAINS``
       and ``SLIP`` to their reset values. ``STATUS``, ``PASS_CYCLES``,
       ``CAPTURED`` and ``SLIPS`` are held in ``clk_core`` and keep their
       values. A running pass continues with the settings that it copied.
       Commands written before the reset are not repeated by it. An event that
       happens during the reset is reported once the reset ends.
       Reset the master's side of the port with ``rst_cfg_n`` as well. A
       command whose AW and W were both taken before the pin fell is carried
       out, even if its B response falls within the reset. A request taken
       after the pin falls has no effect, and any response to it falls within
       the master's reset.
   * - ``rst_dec_n``
     - aborts a running pass (PASS_ABORTED), discards a partial soft load and
       the soft-set flag, drops the output frame, and empties both FIFOs. The
       stored sector is kept.

No port accepts a transfer while the logic behind it is in reset, or within
four cycles of its clock after the reset ends. ``dec_soft_ready`` is low while
either ``clk_core`` or ``clk_dec`` is in reset. A request that is presented
during that time waits and is then served.

Registers
---------

The registers are 32 bits wide at word addresses. Unlisted bits read as zero.
Writes honour ``cfg_wstrb`` byte by byte. A write to an unmapped or read-only
address, and a read of an unmapped address, are answered with SLVERR (read
data zero) and have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x44415452
     - block identifier
   * - 0x04
     - CONTROL
     - WO
     - 0
     - RELEASE [0], FREEZE [1], START [2], ABORT [3], TAG [15:8]; reads as zero
   * - 0x08
     - STATUS
     - RO
     - 0
     - STATE [2:0], SOFT_FULL [3], START_PENDING [4], OUT_BUSY [5], CORE_RESET [6], LOAD_ACTIVE [7], STORED_TAG [15:8], LAST_TAG [23:16]
   * - 0x0C
     - EVENTS
     - RW1C
     - 0
     - CAPTURE_DONE [0], CAPTURE_ERROR [1], PASS_DONE [2], PASS_ABORTED [3], CMD_REJECTED [4], LOAD_DONE [5], LOAD_ERROR [6]
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0
     - one enable for each bit of EVENTS
   * - 0x14
     - SECTOR_LENGTH
     - RW
     - 36,864
     - LENGTH [15:0], in bits, 1 to 36,864
   * - 0x18
     - LOOP_GAINS
     - RW
     - 0x0A04_0806
     - KP [7:0], KP_SHIFT [11:8], KI [23:16], KI_SHIFT [27:24], with KP and KI unsigned (0 to 255)
   * - 0x1C
     - SLIP
     - RW
     - 0x0006_2000
     - THRESHOLD [15:0], LEAK [19:16], ENABLE [31]
   * - 0x20
     - PASS_CYCLES
     - RO
     - 0
     - CYCLES [19:0], the length of the last complete pass in ``clk_core`` cycles, saturating at 0xFFFFF
   * - 0x24
     - LANES
     - RO
     - P
     - the number of lanes ``P``
   * - 0x28
     - CAPTURED
     - RO
     - 0
     - SAMPLES [15:0], the sample count of the held sector
   * - 0x2C
     - SLIPS
     - RO
     - 0
     - DELETED [7:0], INSERTED [15:8], the slips of the last complete pass

Field notes:

* A write to ``CONTROL`` with the strobe of byte 1 low takes TAG from the last
  write to ``CONTROL`` that enabled byte 1 and was answered with OKAY (0 after a
  ``clk_cfg`` reset).
* A write to ``SECTOR_LENGTH`` is answered with SLVERR, and leaves the register
  unchanged, when LENGTH after its byte strobes are applied is 0 or above
  36,864. A capture uses the value that was set when its start beat arrived.
* STATUS fields that come from ``clk_core`` (all but CORE_RESET) read as zero
  while ``clk_core`` is in reset. CORE_RESET is high while ``clk_core`` is in
  reset.
* STATUS.OUT_BUSY is high from the start of a pass until the ``clk_dec`` side
  has sent the last beat of its frame. It is also high, with no frame, while
  ``clk_dec`` is in reset and for up to eight ``clk_core`` cycles after a
  ``clk_core`` or ``clk_dec`` reset ends.
* STATUS.LOAD_ACTIVE is high after the first beat of a load until its last. It
  is low while the rest of a load is taken and discarded, after LOAD_ERROR, a
  RELEASE or a ``clk_core`` reset.
* ``PASS_CYCLES`` counts from the first cycle of PASS (cycle 1) to the cycle in
  which the last output beat is written into the output FIFO.
* ``SLIPS.DELETED`` counts the groups of the pass whose slip was ``+NOM`` (one
  output deleted) and ``SLIPS.INSERTED`` those whose slip was ``-NOM`` (one
  output inserted). Every group of the pass counts, the last one included, and
  each count saturates at 255. ``SLIPS`` is written once for each complete
  pass, when PASS_DONE is raised. An aborted pass leaves it unchanged.
* ``PASS_CYCLES``, ``CAPTURED`` and ``SLIPS`` are cleared by a ``clk_core``
  reset and read as zero while ``clk_core`` is in reset. A read that meets an
  update returns either the whole old or the whole new value, never a mix of
  the two. A read that is taken after PASS_DONE is seen in ``EVENTS`` returns
  the values of that pass.
* Releases before 1.2 have no ``SLIPS``. In them a read of 0x2C is answered
  with SLVERR and read data zero, and PASS_DONE is raised in the cycle of the
  last beat.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

Each event sets its bit in ``EVENTS``. Software clears a bit by writing 1 to it.
When an event and the clearing write meet in one cycle, the bit stays set.
``cfg_irq`` is high while ``EVENTS & IRQ_ENABLE`` is not zero. Events that come
from ``clk_core`` reach ``EVENTS`` within eight ``clk_core`` cycles. Two
events of one kind within that time may set the bit once.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

* AW and W may come in either order or together. ``cfg_awready`` and
  ``cfg_wready`` are high while no request of their channel is held and no B
  response is pending. The write is performed once both have been taken.
* ``cfg_arready`` is high while no read is held and no R response is pending.
* Each response is presented in the second ``clk_cfg`` cycle after the
  handshake that completes its request, and is held until taken.
* When a write is performed and a read is taken in the same cycle, the read
  returns the value from after the write.
* A command reaches the sequencer within four ``clk_core`` cycles of its B
  response. A read of ``STATUS`` reflects ``clk_core`` state from no more than
  four ``clk_core`` cycles before the read is taken.
