007 Clock trees within the insertion limit
==========================================

The first trees (record 006) reached 488 ps of insertion on ``clk_core`` and
598 ps on ``scan_clk``, against the specification's 350 ps. This record
follows the trials that found where the delay went, and the flow that
came of them.

Trials
------

Each trial built the trees on the same ``4_place.odb`` with the macro clock
pins off, and read the register arrivals at SS with placement parasitics,
before any balancing, tap or repair. The figures are the earliest, latest and
mean ``clk_core`` register arrival.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the line above it
     - ``clk_core`` min / max / mean (ps)
     - clock buffers
   * - B
     - buffers and root in LVT, clock wires estimated on M5 (as in 006)
     - 378.2 / 488.4 / 425.8
     - 811
   * - A
     - buffers, clock muxes and clock gates in SLVT
     - 289.2 / 370.4 / 325.9
     - 805
   * - C
     - A, and every gate with over 48 flip-flops split by location (111 copies)
     - 304.9 / 383.2 / 348.2
     - 1,076
   * - D
     - A with ``-no_insertion_delay``
     - 184.0 / 369.3 / 299.8
     - 712
   * - E
     - A with the clock wires estimated on M6
     - 281.6 / 356.8 / 311.1
     - 805
   * - F
     - E with BUFx16f added to the buffers and a BUFx24 root
     - 292.2 / 354.5 / 318.9
     - 787
   * - G
     - F with the three muxes at the middle of the core
     - 319.2 / 373.1 / 338.5
     -
   * - J
     - F with a BUFx6f beside each mux output
     - 308.4 / 395.6 / 351.1
     -
   * - K
     - F with ``-no_insertion_delay``
     - 181.3 / 351.1 / 297.9
     -
   * - L
     - F, and every gate with over 140 flip-flops split (15 copies)
     - 290.2 / 368.7 / 326.1
     -
   * - M
     - F with each tree's first buffers moved beside its mux after the build
     - 256.7 / 328.3 / 289.0
     - 787

The SLVT clock cells took about 100 ps off every sink (A against B), and the
M6 wire setting another 15 ps (E), since M6 has 60% of the resistance of M5
in the platform's figures. Splitting wide clock gates (C, L) and moving the
muxes (G) made the latest sink later, because the builder then pads the
shallow branches further. K shows that the deepest branch itself, the
soft-store staging registers behind one gate over 132 um, sets the latest
arrival at about 351 ps, and the builder pads the rest towards it.

In trial F the clock path to the latest register read::

  u_clk_core_mux.u_select/Y (AO22x2_ASAP7_75t_SL)   17.83 fF  82.45 ps slew  55.49 ps
  clkbuf_0_clk_core_int/Y (BUFx24_ASAP7_75t_SL)     17.04 fF  25.79 ps slew  54.11 ps

The builder puts each root buffer at the middle of its sinks, so the mux
drives the long wire there with a slow edge, and the root pays for that edge
again. With the root beside the mux (M), the mux sees a short wire and the
strong root drives the long one, which took 26 ps off every sink.

Flow
----

``flow/cts.tcl`` now moves the clock muxes and gates to SLVT, builds the
trees with SLVT buffers on the M6 wire setting and routes clocks on M6 and M7
(``floorplan(clock_layers)``), moves each tree's first buffers beside their
mux and the ``scan_clk`` root beside its pin, balances ``clk_cfg`` and
``clk_dec`` to the ``clk_core`` mean and puts the macro clock pins on their
taps. It writes ``5_1_cts.odb``. Repair moved to a stage of its own,
``flow/cts_repair.tcl``, which loads SS, TT and FF together and repairs hold
at all three. The tree builder stops on the three corners
(``CTS-0118 No phyiscal master cell found for dummy cell INVx1_ASAP7_75t_SL``),
so the tree is built with SS alone.

The balance buffers of the first run shared their names with their nets
(``clk_dec_balance_N``). OpenSTA then read the SPEF's ``clk_dec_balance_N:1``
as a pin, so those nets lost their parasitics, and the written netlist was not
legal Verilog. Each net is now named after its buffer with ``_input``.

Two more changes came from the clock report on the first database of the
new flow, which read 333.8 ps of insertion and 105.0 ps of skew on
``clk_core`` at SS. Both extremes were macro clock pins. A macro's clock pin
(25 fF, at the top corner of its pin edge) had been hung on a tree buffer
that arrived 30 ps early, but its load and wire made the pin itself 100 ps
later than that buffer (``u_sample_store.u_ram0``: buffer 233.3 ps, pin
333.8 ps), and the registers on the same leaf later too. Each macro clock
pin now has a BUFx12f of its own in the band above the pin, fed from the
tree output that times best among the four nearest in arrival and distance.
The pins then came within 254 to 268 ps against a target of 257 ps. In
shift mode ``scan_clk`` passed two levels of buffers before the muxes. The
builder's second level is now taken out, and the root beside the pin drives
the three muxes.

Clock report (``make clock-report``, placement parasitics, clock wires on M6)
on ``5_1_cts.odb`` of the final flow:

.. list-table::
   :header-rows: 1

   * - domain
     - SS insertion / skew (ps)
     - TT insertion / skew (ps)
     - FF insertion / skew (ps)
   * - ``clk_core``
     - 326.1 / 88.9
     - 255.2 / 68.5
     - 218.5 / 57.9
   * - ``clk_cfg``
     - 287.9 / 43.6
     - 231.2 / 36.9
     - 201.9 / 33.4
   * - ``clk_dec``
     - 307.7 / 48.5
     - 234.2 / 36.0
     - 195.0 / 29.2
   * - ``scan_clk``
     - 357.7 / 88.9
     - 278.7 / 68.5
     - 238.0 / 57.9

Every domain meets the specification's 350 ps and 80 ps at TT and FF. At SS
``clk_core`` meets the insertion limit and misses skew by 8.9 ps, and
``scan_clk`` misses both by 7.7 and 8.9 ps. The latest register is
``u_loop.lane_carry[2]`` and the earliest ``u_capture.cap_tag[5]``, so the
remaining skew is in the register tree itself (the builder's padding of
shallow branches), not at the macros. Against record 006 the SS figures went
from 488.1 to 326.1 ps and from 139.2 to 88.9 ps on ``clk_core``, and from
597.7 to 357.7 ps and 150.3 to 88.9 ps on ``scan_clk``.

After the repair stage (``flow/cts_repair.tcl``, SS, TT and FF loaded) the
design held 39,305 standard cells with 2,011 hold cells (205.2 um2, 3.45% of
standard-cell area), no setup miss at SS and hold met at every corner with
placement parasitics (worst 5.2 ps at FF on ``clk_core``).

Not checked here: the figures after routing, which the later records give.
