Runs
====

Each row is one run of the flow. WNS and TNS are setup figures at SS with
ideal clocks for ``clk_core``, the worst of the functional clocks; the other
clocks are in the records. Area is standard-cell area with taps, and cells
are standard cells without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - development netlist
     - fixed ports, macros and dummy logic
     - placement
     - -452.1
     - -30,579
     - not run
     - 0
     - not run
     - 3,992
     - 29,354 (ties aside)
     - 001
   * - full RTL, P = 4
     - ``rtl/`` at P = 4
     - placement
     - +89.8
     - 0
     - not run
     - 0
     - not run
     - 4,703
     - 31,674
     - 003
   * - full RTL, P = 5
     - ``rtl/`` at P = 5
     - placement
     - +96.2
     - 0
     - not run
     - 0
     - not run
     - 5,414
     - 36,849
     - 003
   * - trial at P = 5, first soft store
     - ``rtl/`` at commit 3e20129 with P = 5
     - placement
     - -171.3
     - -2,094.8
     - not run
     - not run
     - not run
     - 5,434
     - 37,265
     - 005
   * - full RTL, P = 5, rebuilt soft store
     - ``rtl/`` at commit d3acc03
     - placement
     - +117.4
     - 0
     - not run
     - 0
     - not run
     - 5,362
     - 35,977
     - 005
   * - scan chains and first clock trees
     - ``rtl/`` at commit a4d5975
     - clock trees with repair
     - +0.5
     - 0
     - -10.0 ps at SS, 33 endpoints
     - not run
     - not run
     - 5,762
     - 38,171
     - 006

   * - first route of the first trees
     - ``rtl/`` at commit a4d5975
     - GDS
     - +107.6 at SS, extracted
     - not read
     - -29 to -108 ps at SS after routing, not repaired
     - 0
     - 0 from the router
     - not read
     - 38,171
     - 008
   * - SLVT trees with roots beside the muxes, full sign-off run
     - ``rtl/`` at commit 7eafe88
     - GDS, full sign-off run
     - met (sign-off ``slack``, both modes, SS and FF)
     - 0
     - met at SS, TT and FF in both modes
     - 0
     - 0 from the router, LVS passed
     - 5,960 before fill
     - 39,380
     - 012
   * - FIFO macro grid, trees mended after routing, full sign-off run
     - ``rtl/`` at commit 7eafe88
     - GDS, full sign-off and release runs
     - +35.7 at SS, extracted (sign-off ``slack``)
     - 0
     - met at SS, TT and FF in both modes (+2.1 ps worst)
     - 0
     - 0 from the router and sign-off ``drc``, LVS passed
     - 5,839 before fill
     - 39,620
     - 015
   * - scan_clk balanced to clk_core, make signoff from a clean checkout
     - ``rtl/`` at commit 7eafe88
     - GDS, full sign-off, record and release runs
     - +28.7 at SS, extracted (sign-off ``slack``)
     - 0
     - met at SS, TT and FF in both modes (+0.6 ps worst)
     - 0
     - 0 from the router and sign-off ``drc``, LVS passed
     - 5,838 before fill
     - 39,617
     - 016
   * - release 1.1 rebuilt from a clean clone of 9f12eb5 (fixed clock-mux order)
     - ``rtl/`` at commit 7eafe88
     - GDS, every stage fingerprint compared
     - as record 016 (same final.def)
     - 0
     - as record 016
     - 0
     - as record 016
     - 5,838 before fill
     - 39,617
     - 017
   * - release 1.2 ECO on record 016's database (SLIPS register), make signoff from a clean checkout
     - ``eco/slips.patch`` on ``rtl/``
     - attempt 7: GDS, views, full sign-off, record and release runs; attempts 4 and 6 superseded
     - +28.7 at SS, extracted (sign-off ``slack``)
     - 0
     - met at SS, TT and FF in both modes (+0.8 ps worst)
     - 0
     - 0 from the router and sign-off ``drc``, LVS passed
     - 5,870 before fill
     - 39,804
     - 018
   * - release 2.0: SLIPS in the RTL, 51 spare clusters, full flow in the working checkout, third run
     - ``rtl/`` equal to the locked RTL
     - GDS, views, full sign-off with ``--record``, every own script; the clean-checkout run not yet made
     - +27.0 at SS, extracted (sign-off ``slack``)
     - 0
     - met at SS, TT and FF in both modes (+7.1 ps worst)
     - 0
     - 0 from the router and sign-off ``drc``, LVS passed
     - 6,207 before fill
     - 42,917
     - 019
   * - release 2.0, ``make signoff`` in a clean clone of 4fb86a5 (run A)
     - ``rtl/`` equal to the locked RTL
     - GDS, views, full sign-off (passed) and own scripts; the clock report failed (``scan_clk`` insertion 351.4 ps at SS)
     - +26.8 at SS, extracted (sign-off ``slack``)
     - 0
     - met at SS, TT and FF in both modes (+3.8 ps worst)
     - 0
     - 0 from the router and sign-off ``drc``, LVS passed
     - 6,207 before fill
     - 42,916
     - 020
   * - release 2.0, ``make signoff`` in a clean clone of 22300b6 (run B): leaf buffers out of late gated trees
     - ``rtl/`` equal to the locked RTL
     - GDS, views, ``make signoff`` to its end with every step passing; ``--release`` after it
     - +27.1 at SS, extracted (sign-off ``slack``)
     - 0
     - met at SS, TT and FF in both modes (+2.1 ps worst)
     - 0
     - 0 from the router and sign-off ``drc``, LVS passed
     - 6,202 before fill
     - 42,917
     - 020
   * - release 2.0.1: shift constraints through the clock gates, rebuilt on another machine (``make signoff`` of 70525a6 through the post-route stage) and the last repair stage at aeafb31
     - ``rtl/`` equal to the locked RTL
     - GDS, views, ``make signoff`` to its end with every step passing; ``--release`` after it
     - +37.5 at SS, extracted (sign-off ``slack``)
     - 0
     - met at SS, TT and FF in both modes (+8.0 ps worst)
     - 0
     - 0 from the router and sign-off ``drc``, LVS passed
     - 6,217 before fill
     - 43,069
     - 021

Records
-------

* 001 Power grid on the development netlist (grid, tie cells, channel rows)
* 002 Constraints against the early sign-off run
* 003 First placement of the full RTL
* 004 Floorplan check on a broken database
* 005 Soft-store read path at P = 5
* 006 Scan stitching and the first clock trees
* 007 Clock trees within the insertion limit
* 008 First routing, fill and GDS
* 009 The own timing and area checks
* 010 Scan shift simulation of the netlist
* 011 Extraction and hand-off views
* 012 First routed layout under the full sign-off run
* 013 Tests for the surviving mutants
* 014 Sign-off misses of record 012, class by class
* 015 Closure run with the FIFO macro grid and the mended trees
* 016 scan_clk balanced to clk_core, rebuilt from a clean checkout
* 017 Repeatable floorplan: release 1.1 rebuilt on any host
* 018 Release 1.2: the SLIPS register as a functional ECO
* 019 Release 2.0: SLIPS in the RTL, spare cells and a full run of the flow
* 020 Release 2.0 from a clean checkout
* 021 Shift constraints through the clock gates, and release 2.0.1
