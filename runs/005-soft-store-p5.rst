005 Soft-store read path at P = 5
=================================

P was set from the first syntheses and placements (record 003): 31,264
placed standard cells at P = 4 and 37,265 at P = 5, so P = 5 comes nearest
the planned 48,000 instances. The first placement at P = 5, made with the
flow of this repository on a copy of commit 3e20129 with ``LANES = 5``,
missed setup on ``clk_core``::

  place: clk_core   WNS -171.3 ps, TNS -2094.8 ps, 41 failing endpoints
  place: 37265 standard cells (taps aside: 5388), cells 5433.7 um2, macros 17226.2 um2, utilisation 53.3%

All 41 endpoints were in the soft store's in-order read side. The worst path
ran from the append-position register through a fanout of several hundred
flip-flops and a six-level mux tree into the value buffer::

  u_soft_store.next_select$_SDFFE_PN0N_/QN (SDFHx1_ASAP7_75t_L)   122.10
  ... BUFx10 (fanout 25), BUFx10, BUFx16f (fanout 43)             450.51
  _44270_/Y (AO21x1_ASAP7_75t_R)                                   648.92
  ... OA211, INV, OA211, OA33, OA211, AOI21                       1035.23
  u_soft_store.buffer[0][39]$_DFFE_PP_/D      required 863.97   slack -171.25

At P = 5 a take of five values from an 84-value word can start at any lane,
so every buffer bit chose among many sources under a late select.

Fix
---

The read side was rebuilt (commit d3acc03). Each word read from the macros is
aligned to whole groups and registered before it reaches a row buffer of P
values, with registered one-hot selects, and ``soft_take`` only drives the
buffer's clock gate. The interface to the loop did not change, and all twelve
bench runs pass at P = 5.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_core WNS at placement
     - -171.3 ps (41 endpoints)
     - +117.4 ps
   * - worst path
     - soft store, ``next_select`` to ``buffer``
     - loop filter, ``leak_select`` into the slip sum
   * - synthesized standard cells
     - 37,689
     - 36,356
   * - placed standard cells
     - 37,265
     - 35,977
   * - SLVT share
     - 5.0%
     - 5.7%

.. image:: 005-placement-p5.png
   :width: 100%

Not checked: hold, the clock trees and routing. The figures use ideal clocks.
