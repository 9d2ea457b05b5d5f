002 Constraints against the early sign-off run
==============================================

The three SDC files were read by ``signoff run signoff/datr.toml --early`` on
a placed database of the full RTL (31,000 cells, before the last RTL
changes). The first run failed three groups::

  FAIL  exceptions   2 of 3 items passed
          fail reasons: 2 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/datr_func.sdc:16, set_case_analysis at constraints/datr_func.sdc:17
  FAIL  constrained  17 of 19 items passed
          fail input_delay/shift: 146 inputs have no set_input_delay: cfg_araddr[2], cfg_araddr[3], ...
          fail output_delay/shift: 105 outputs have no set_output_delay: cfg_arready, cfg_awready, ...
  FAIL  sdc          21 of 23 items passed
          fail derate/func: fakeram7_256x256 -early -cell_check, fakeregfile_64x64 -early -cell_check: the derate helps, by 10%

Fixes
-----

* Each case analysis now has its own comment with its reason.
* The macros' early derate of 0.90 applied to their setup and hold checks as
  well, which shrank the hold check. The checks are now raised by 10% both
  early and late, and only the cell delays use 0.90 early.
* In shift mode the functional ports had no delay. A false path on them was
  tried first and failed, since the ports then had no delay at all and the
  exceptions matched no path::

    fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at constraints/datr_shift.sdc:44, set_false_path at constraints/datr_shift.sdc:45

  The functional ports now carry the scan budget (2,000 / 0 ps on
  ``scan_clk``) in shift mode.

Result
------

The remaining failure was in the sign-off configuration, not in the SDC::

  fail input_delay/shift: cfg_araddr[2], cfg_araddr[3], cfg_araddr[4] and 143 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

The limits gave budgets for ``fe_*``, ``dec_*`` and ``cfg_*`` in the func mode
only. Once the sign-off configuration gave the functional ports and resets the
scan budget in shift mode, the early run on the P = 5 placement (run record 003)
passed every group that it runs::

  PASS  constrained  19 of 19 items passed, 71 s
  PASS  exceptions   3 of 3 items passed, 71 s
  PASS  sdc          23 of 23 items passed, 72 s
  figures: timed_endpoints=15612 exceptions=13 excepted_endpoints=102 max_delays_ns=3.775
  SIGNOFF PARTIAL datr (not signed off): 5 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - run
     - exceptions
     - constrained
     - sdc
   * - first
     - fail (2 reasons)
     - fail (shift ports)
     - fail (macro check derate)
   * - after the SDC fixes
     - pass (3 of 3)
     - pass (19 of 19)
     - fail (shift ports have no limit)
   * - with shift budgets in the configuration
     - pass (3 of 3)
     - pass (19 of 19)
     - pass (23 of 23)

The early run notes that the reset pins are timed by ``set_max_delay`` alone,
which is intended.

Not checked
-----------

The scan chains were not stitched, so the early run did not judge the scan
ports' paths or whether the exceptions on synchronizer inputs hold once the
chains exist.
