014 Sign-off misses of record 012, class by class
==================================================

Record 012 ended SIGNOFF FAIL on ``ir``, ``clocks``, ``sdc`` and ``record``,
and the clock report missed ``scan_clk`` skew. This record covers the
diagnosis of each class on the record 012 database (``final.odb`` of commit
``862c2f0``) and the trials that chose the fixes. The full run with every fix
is record 015.

Static IR drop
--------------

``signoff run --only ir`` on the record 012 layout repeated the miss::

  fail drop/VDD: 3.3169 % (at most 2.5), 23.2 mV at u_output.u_fifo.u_ram.u_macro (202.037, 16.08)
  fail drop/VSS: 3.2013 % (at most 2.5), 22.4 mV at u_output.u_fifo.u_ram.u_macro (202.037, 16.08)

The analysis feeds each macro with its Liberty power plus the
specification's figure: 7.74 mW for each 64x64 macro (5.74 + 2.0) and
9.04 mW for each 256x256 (3.04 + 6.0). The 256x256 macros dropped only 5 to
6 mV, because their pins run 84 um and cross many straps. Each 64x64 macro
drew about 11 mA through two 0.12 um M5 straps, single-cut V4 vias and the
0.288 um M6 straps out to the nearest M7 strap, 1 to 9 um away, and the cells
of the channel between the two FIFO macros sat in the same bowl (13 to
18 mV). The drop map (``scripts/drop_map.py`` on ``ir/VDD.voltage.csv``,
2 um bins, blue 0 mV to red 25 mV) shows the bowl at the two FIFO macros.

.. image:: 014-ir-drop-vdd-before.png

The fix is a macro grid of their own for the FIFO macros, from their M4
pins to the M9 straps above them: M5 straps at 1.08 um, M6 at 2.7 um, M7 at
4.32 um and M8 at 5.4 um, with the deck's cut pitches on V6 and V8. The grid
was rebuilt on a copy of the record 012 database (signal routing kept, so
the copy is for the drop only) and judged by ``signoff run --only ir``::

  PASS  ir           2 of 2 items passed, 1009 s

.. list-table::
   :header-rows: 1

   * - rail
     - record 012
     - FIFO macro grid (trial)
   * - VDD
     - 3.32% (23.2 mV) at the output FIFO macro
     - 1.50% (10.5 mV) at ``clkbuf_0_clk_dec_int_regs`` (232.7, 17.0)
   * - VSS
     - 3.20% (22.4 mV)
     - 1.17% (8.2 mV)

.. image:: 014-ir-drop-vdd-trial.png

The worst point is now the clock roots beside the muxes, at 1.5%, with 1%
left under the limit for the cells that the clock and hold fixes add. The
compute region's own density was not analysed apart from this map, which
shows no other bowl.

Clock-pin slew at TT
--------------------

The 16 pins over 60 ps all hang on one net,
``clknet_2_1_0_u_capture.state_gclk``: a ``BUFx16f_ASAP7_75t_SL`` at
(170, 84) driving 16 flip-flops of ``u_capture`` at (122 to 130, 67 to 72),
with 12.1 fF of wire. Its output slew is 8.6 ps and its sinks see 76.4 to
79.3 ps at TT. The tree builder leaves the last buffers of small gated trees
at their branch points; 7 leaf buffers stood more than 30 um from the middle
of their sinks. The slew there is set by the wire, so it is nearly the same
at SS (80.1 ps on the same pin with the flow's extraction).

Moving every leaf more than 10 um from its sinks was tried at the tree stage
of the new layout and made gated trees up to 20 ps later (clk_core skew
108 ps in the placement estimate, against 68 ps on record 012's tree
database), so the tree stage now moves only leaves more than 30 um out, and
the post-route stage moves every leaf whose sinks see more than 50 ps at the
slowest corner, on extracted wires. No ``set_max_transition -clock_path`` was
added to the SDC.

Clock skew of scan_clk
----------------------

In shift mode ``scan_clk`` reaches all three functional trees. On the record
012 routed layout the mean ``scan_clk`` arrivals at the three trees' registers
were 310.3 ps (clk_core), 282.7 ps (clk_cfg) and 327.2 ps (clk_dec) at SS, so
the 28 ps between clk_cfg and the others came on top of clk_core's own
71.5 ps, which counts its macro clock pins about 36 ps before the mean.

The fixes:

* Only clk_cfg is balanced to clk_core at its mux, since clk_dec is
  asynchronous in functional mode. Shift mode is balanced by buffers on the
  ``scan_clk`` branch into each earlier mux, which the functional clocks do
  not pass, once at the tree stage and again on the extracted wires after
  routing. The count nearest the latest tree is kept. On the record 012
  routed layout this gave 323.0 / 324.0 / 326.8 ps.
* The post-route stage takes the builder's delay buffers out ahead of
  branches more than 25 ps late and delays clock gates whose registers are
  more than 25 ps early. On the record 012 routed layout it took out 3 delay
  buffers and delayed 2 gates, and clk_core's arrivals then spread from
  245.4 to 305.9 ps (60.5 ps, macro pins included) against 71.5 ps.
* The macro clock advance goes from 30 to 20 ps. The macro pins' worst hold
  slack at SS was 63 to 123 ps with hold cells in record 012, so the hold
  repair absorbs the smaller lead.

Flow timing against sign-off
----------------------------

The finish stage extracted parasitics but never read them into the timer,
so its figures (setup +183.9 ps on ``clk_core`` at SS, hold -15.6 ps) were
on wires without parasitics, and it read the flow SDC, not the mode SDCs.
``make timing-report`` now times the final database on its SPEF with one
corner and one mode in each session, as sign-off does. On the record 012
database:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - sign-off setup / hold (ps)
     - ``make timing-report`` setup / hold (ps)
   * - func SS
     - +9.6 / +27.0
     - +9.6 / +27.0
   * - shift SS
     - +4,395.1 / +26.3
     - +4,395.0 / +26.3

The post-route stage already read its SPEF into every corner and agreed with
sign-off's hold at FF (+1.4 ps). The TT and FF rows of the timing report
were not compared on this database; record 015 compares all six.

sdc
---

The functional budget of ``scan_in`` was 0 ns, and the check answered
``[0, 0] ns against the mean clock arrival at SS (max above 0)``. The SDC
now gives ``scan_in`` a nominal 100 ps in func mode, with 0 to 0.1 ns in the
configuration, and ``signoff run --only sdc`` on the record 012 layout passed
(23 of 23 items).

Not run
-------

The drop of the compute region was not analysed apart from the map above.
The trials ran on the record 012 database, whose routing does not match the
rebuilt grid, so only record 015 shows the grid routed.
