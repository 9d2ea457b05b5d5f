019 Release 2.0: SLIPS in the RTL, spare cells and a full run of the flow
=========================================================================

Release 2.0 is the full-layer revision of the block. Its RTL is release
1.1's with the ``SLIPS`` change of release 1.2 folded in, and it equals the
locked RTL. The flow runs in full on the new netlist at ``THREADS=8`` on
release 1.1's outline, pins, macro places and grid, with 51 spare clusters
inserted after global placement and a hold repair margin of 16 ps. The
floorplan notes derive the spare grid and the margin.

Every run below was made in the working checkout with ``make gds`` and
``make views``, unless it names the clean clone. The clean-checkout runs
of ``make signoff`` are in run record 020, whose run B is the database of
release 2.0; this record's database is the first complete one, and its
``--record`` rows stay.

Tree stage
----------

With the spare banks as sinks of the tree builder, the trees had to reach
the 16 clusters in the band, where almost no register stands::

  cts: clk_cfg mean arrival 325.8 ps after 5 balance buffers, clk_core at 329.8 ps
  cts: scan_clk reaches the clk_core registers at 362.5 ps on average

Release 1.1 had ``clk_core`` at 288.0 ps at this stage, so ``scan_clk``
insertion would have ended well over its 350 ps limit. The run was stopped
there. The tree stage now takes the spare gates' clock pins off before it
builds the trees, as it does the macros', and hangs each gate afterwards on
the tree output whose arrival, with 30 ps for the gate and 1 ps for each um,
comes nearest the domain's mean. A first version timed two candidates in
place for each bank, took 15 minutes and still left one ``clk_cfg`` bank
56 ps early. The committed version ranks the outputs once and adds balance
buffers at a gate whose flip-flops come more than 10 ps early::

  cts: clk_cfg mean arrival 298.7 ps after 3 balance buffers, clk_core at 291.6 ps
  cts: 51 spare banks hung on the trees, 31 delay buffers

The spare flip-flops then lie between 9.7 ps before and 23.3 ps after their
domain's mean at this stage.

First full run
--------------

The first run to GDS (spare scripts of ``b49d9c5``, hold margin 12 ps)
failed sign-off in two ways.

* Each cluster's tie net had its ``TIELO``'s name, ``spare_1_low``. Yosys
  refused the final netlist (``Cannot add cell `\spare_0_low' because a
  signal with the same name was already created``), so ``gatesim``,
  ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``power`` could not
  run, and the SPEF reader took the nets' nodes for pins of the instances,
  so ``parasitics`` found 51 nets partly annotated. The extraction check of
  ``make views`` failed on the same nets. The nets are now ``spare_1_tie_low``.
* ``electrical`` found 13 pins of high-fanout nets at up to 331 ps against
  the 320 ps slew limit at FF. The post-route stage now runs
  ``repair_design`` again after its hold repair.

The run also repaired hold to 12 ps and kept +3.4 ps at FF after the final
route, a spread of 8.6 ps, so the margin went to 16 ps.

Second full run
---------------

The second run (``60d1056``, ``final.def`` MD5
``a5b6a4f9de8a369b449381b05ca06e1e``) passed 26 of sign-off's checks and
every own script, and failed two::

  ERROR equiv        5 of 6 items passed, 538 s
          error registers: 60 of 5988 registers' next states are undecided: spare_10_flop0, spare_10_flop1, ...
  FAIL  rtl          4 of 6 items passed, 1484 s
          fail registers: 897 of 6254 registers' next states differ from the RTL: u_soft_store.dec_soft_ready, ...

The 60 undecided spares are exactly those whose ``QN`` fed the scan input
of a functional flip-flop (``spare_2_flop0`` ahead of
``u_sample_store.g_pair[0].word[77]``, while ``spare_2_flop1`` ahead of
``spare_2_flop0`` was decided). With ``scan_en`` low that input is never
taken, but the spare, which the synthesized netlist lacks, stood in the
functional flip-flop's next state. The proof against the RTL lost 887
register matches and found 10 registers of the soft store's write side
different in the same run, where release 1.2's database had passed with
every register matched. Scan stitching now puts each chain's spare
flip-flops at its end, those of the chain's last domain first, so no
functional flip-flop reads a spare (DR25). Two chains then change domain
once more, and the chains hold four lockup latches.

Third full run
--------------

The third run, with the scripts of ``db20acc``, is the database of release
2.0 (``final.def`` MD5 ``2d428a09354dc90fdc60af1cb5985f6f``). Stage times at
8 threads, with other runs beside it: synthesis 93 s, global placement
297 s, trees 560 s and 189 s, routing 1,123 s, post-route repair 1,364 s,
about 65 minutes to GDS. The post-route stage found 10 slew misses before
its repair and none at its end::

  [INFO RSZ-0032] Inserted 426 hold buffers.
  eco: clk_core   WNS 27.0 ps, TNS 0.0 ps, 0 failing endpoints
  eco: clk_core hold WNS 7.1 ps at FF

``signoff run signoff/datr.toml --record`` on it wrote the ``datr`` rows of
``runs/signoff.csv`` (commit ``d999445``) and ended::

  PASS  equiv        6 of 6 items passed, 223 s
  PASS  slack        36 of 36 items passed, 328 s
  PASS  clocks       16 of 16 items passed, 646 s
  PASS  ir           2 of 2 items passed, 1102 s
  PASS  gatesim      24 of 24 items passed, 1356 s
  PASS  rtl          6 of 6 items passed, 1372 s
  PASS  drc          3 of 3 items passed, 1630 s
          note: the deck ran on 94 of the die's 468 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1691 s
  SIGNOFF PASS datr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make views`` wrote and checked 11 views, and every own script passed on
the database: ``make own-checks``, ``make scan-shift`` (16 chains of 376 to
377), ``make xcheck``, ``make xcheck-netlist``, ``make workload-netlist``
(7,395 cycles), the floorplan check (kept floorplan and chains) and ``make
spare-report``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2 (record 018)
     - release 2.0 (this run)
   * - setup at SS with OCV, extracted
     - 0 ps
     - +28.7 ps
     - +27.0 ps (``slip_sum[6]`` of the loop filter)
   * - hold, func SS / TT / FF
     - 0 ps
     - +26.7 / +12.4 / +3.4 ps
     - +38.5 / +21.2 / +7.1 ps
   * - hold, shift SS / TT / FF
     - 0 ps
     - +20.4 / +7.6 / +0.8 ps
     - +27.3 / +17.2 / +9.6 ps
   * - skew at SS: clk_core, clk_cfg, clk_dec, scan_clk
     - 80 ps
     - 68.4, 32.9, 36.6, 68.4 ps
     - 76.4, 25.1, 38.9, 76.4 ps
   * - insertion at SS: clk_core, clk_cfg, clk_dec, scan_clk
     - 350 ps
     - 312.1, 279.8, 180.5, 341.7 ps
     - 320.0, 286.5, 182.1, 349.6 ps
   * - clock-pin slew at TT
     - 60 ps
     - 36.6 ps
     - 36.4 ps
   * - hold cells
     - 10% of standard-cell area
     - 4.02% (2,312)
     - 6.79% (4,175 cells, 421.6 um2)
   * - SLVT share
     - 25% of cells
     - 8.71%
     - 7.62% (3,270 of 42,917)
   * - static IR drop, VDD / VSS
     - 2.5%
     - 1.44% / 1.53%
     - 1.15% / 1.47%
   * - pass length on the final netlist
     - 7,556.8 cycles
     - 7,395
     - 7,395
   * - scan chains
     - 16, within 5%
     - 368 to 386 (4.7%)
     - 376 to 377 (0.3%), 4 lockup latches
   * - outline
     - 44,200 to 45,300 um2
     - 389.9 x 114.5 um
     - 389.9 x 114.5 um, with pins, macros and grid equal to release 1.1's
   * - power at TT on the workload
     -
     - 81.14 mW
     - 81.97 mW

The spare report on the final database lists 51 clusters, 1,071 cells and
116.7 um2 (46 banks on ``clk_core``, 4 on ``clk_cfg``, 1 on ``clk_dec``), no
spare moved, resized or untied, and the nearest spare of every kind within
20.4 to 22.4 um of every standard cell (limit 25 um). The clock report
counts the spare flip-flops as sinks (``clk_core`` 5,445 sinks, 92 of them
spares). The picture below is the final layout by unit with the spare
clusters marked (``make layout-image MARK='spare_*'``).

.. image:: 019-final-layout.png

Against the hold repair margin of 16 ps, the post-route repair kept 7.1 ps
at FF after the final route (a spread of 8.9 ps), and the worst of each
mode at FF lies 6.0 ps (func) and 6.4 ps (shift) below it in the hold
report's groups.

Not met, unchecked or thin
--------------------------

* ``make signoff`` in a clean checkout did not run to its end here. A
  clean clone of ``d999445`` with an empty build folder rebuilt every
  stage through GDS with the same fingerprints as this run, ``final.def`` MD5
  ``2d428a09354dc90fdc60af1cb5985f6f`` included, in about 63 minutes; its
  ``make signoff`` was stopped while it wrote the views. ``signoff run
  signoff/datr.toml --release`` in the working checkout on this run's
  database ended with ``SIGNOFF PASS datr: 29 passed`` (``record`` 18 of 18),
  beside the clean run, not after it. Run record 020 has the clean-checkout
  runs to their end.
* ``scan_clk`` insertion at SS is 349.6 ps against 350 ps, and ``clk_core``
  skew 76.4 ps against 80 ps. The latest register is ``u_ctrl.state[2]``,
  not a spare. The second run had 341.3 and 68.7 ps with the spares
  stitched where they lie. Sign-off's own ``clock_skew_ns`` figure reads
  80.7 ps; sign-off sets no bar on it, and how it differs from the clock
  report's per-domain figure was not analysed.
* Hold at FF is +7.1 ps, about 1 ps above the 4 to 6 ps that the
  integrator's flat timing can take away.
* Sign-off's DRC ran on its default sample of 94 of 468 windows.
* The metal-only fix that the spares are for has not been tried (DR20).
