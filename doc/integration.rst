Integration notes
=================

Zarautz-DATR is delivered as one hardened block, ``datr``, for the read
channel. This page tells you what the block expects from the chip around it.
The ports and registers themselves are described in the interface
description, and the plan and its budgets in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - requirement on the chip
   * - ``clk_core``
     - 925 ps
     - the front end's sample clock divided by 4
   * - ``clk_cfg``
     - 1,850 ps
     - divided by 8 from the same source, with every rising edge on a
       ``clk_core`` rising edge; the two are timed together, so their
       insertion delays at the block's pins must be balanced by the chip's
       clock tree
   * - ``clk_dec``
     - 1,000 ps
     - the decoder's clock; no phase relation is needed
   * - ``scan_clk``
     - 10 ns
     - tester clock, used only while ``scan_mode`` is high

The clock pins of ``clk_core``, ``clk_cfg`` and ``scan_clk`` are at the
middle of the north edge, and ``clk_dec`` at the middle of the south edge.

Resets
------

The three resets are asynchronous at the pins and synchronized inside the
block. Hold each low for at least 16 ns with all clocks running. Each may be
applied alone; what each one does is in the interface description, section
"Resets".

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input delay
     - output delay
   * - north
     - ``fe_*``
     - ``clk_core``
     - 370 ps
     -
   * - south
     - ``dec_soft_*``, ``dec_out_*``
     - ``clk_dec``
     - 400 ps
     - 450 ps
   * - east
     - ``cfg_*``
     - ``clk_cfg``
     - 1,020 ps
     - 1,020 ps
   * - west
     - ``scan_*``
     - ``scan_clk``
     - 2 ns
     - 2 ns

Delays count from the mean clock arrival at the block's port registers. The
minimum delays are 0 ps. Every input is timed with a BUFx4_ASAP7_75t_R
driver, and every output with a 10 fF load.

Software sequence
-----------------

For each sector that the decoder fails on the fly:

1. Wait for CAPTURE_DONE, and read ``STATUS.STORED_TAG``.
2. Write FREEZE with that tag, or RELEASE with it if the decode passed.
3. Let the decoder send its soft decisions for the iteration. The block
   raises LOAD_DONE when a complete set is stored.
4. Write START. The pass runs once the set is stored, and PASS_DONE follows
   when the last beat has been written towards the decoder.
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
while ``scan_en`` is high.
