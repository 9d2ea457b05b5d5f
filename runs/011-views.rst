011 Extraction and hand-off views
=================================

``make extract`` and ``make views`` were run on copies of the first routed
database, ``6_2_detail_route.odb``, because no ``final.odb`` existed yet,
and at the end on a copy of the routing stage's ``final.odb``. Each copy
was named ``final.odb`` in a scratch build folder, and make was told to
take it as it was (``make -o``). Every session used 4 threads, and make ran
two sessions at a time (``-j2``). The constraints were those of the
checkout at the time of each run.

Extraction::

  extract: build/views-dev/routed2/final.odb, 39583 routed signal nets
  [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
  [INFO RCX-0045] Extract 39614 nets, 372907 rsegs, 372907 caps, 486533 ccs
  extract: wrote build/views-dev/routed2/final.spef (59641538 bytes)
  flow: 7_extract done in 30 s

Clock balance nets named like their buffers
-------------------------------------------

On the unchanged copy the SPEF check failed::

  [WARNING STA-1652] build/views-dev/routed/final.spef line 173548, pin clk_dec_balance_4:12 not found.
  views_check: 427 drivers unannotated, 427 of them without a load
  views_check: *PORTS has 299 ports against 299
  views_check: FAIL spef read_spef: 246 warnings, first: [WARNING STA-1652] build/views-dev/routed/final.spef line 173548, pin clk_dec_balance_4:12 not found.
  views_check: FAIL spef 11 drivers partially annotated, first: clk_dec_balance_1/Y clk_dec_balance_10/Y clk_dec_balance_11/Y clk_dec_balance_3/Y clk_dec_balance_4/Y
  flow: 7_extract_check failed
  make: *** Deleting file 'build/views-dev/routed/final.spef'

The clock-tree stage that built this database named each balance buffer
and the net at its input alike (``clk_dec_balance_4``). The SPEF names the
inner nodes of a net ``NET:N``, and OpenSTA reads ``clk_dec_balance_4:12``
as pin ``12`` of the instance of that name. Eleven of the twelve nets of
the ``clk_dec`` balance chain are therefore only partly annotated, and
timing read from such a SPEF misses part of the wire at the ``clk_dec``
root. The 427 drivers without a load (``clkload*`` cells, the unused
``rd_out[255:252]`` of the sample and soft macros, and unused address and
data bits of the register port) are not counted as misses.

In a second scratch copy the twelve nets were renamed with a ``_net``
suffix, and the SPEF then read without a warning::

  views_check: 427 drivers unannotated, 427 of them without a load
  views_check: *PORTS has 299 ports against 299
  views_check: PASS spef build/views-dev/routed2/final.spef

The clock-tree stage in the checkout now names the net ahead of each
balance buffer ``clk_dec_balance_N_input``, but every routed database
available here was built before that change. Every figure below is from
the renamed copy.

Views
-----

The renamed copy was then filled with ``filler_placement`` and the
finishing stage's fill cells (96,385 fillers and decaps), its DEF written
and streamed to GDS with ``flow/stream.py``. ``make -j2 views`` on that copy
extracted it and wrote and checked all eleven views in 12 min 27 s::

  views_check: PASS spef build/views-dev/filled/final.spef
  views_check: 6552763 records, 196 structures, 324 labels
  views_check: PASS gds build/views-dev/filled/views/datr.gds
  views_check: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
  views_check: PASS lef build/views-dev/filled/views/datr.lef
  views_check: netlist ports has 299 ports against 299
  views_check: 38179 instances
  views_check: PASS netlist build/views-dev/filled/views/datr.v
  views_check: link_design gave 38 known warnings
  views_check: netlist ports has 301 ports against 301
  views_check: 139623 instances
  views_check: PASS netlist build/views-dev/filled/views/datr_pg.v
  views_check: 148 setup_rising arcs
  views_check: 143 hold_rising arcs
  views_check: 121 rising_edge arcs
  views_check: PASS liberty build/views-dev/filled/views/datr_ss.lib
  views_check: 6921 lines written again unchanged
  views_check: 640 slack figures compared
  views_check: PASS sdc build/views-dev/filled/views/datr_func.sdc
  views_check: 6832 lines written again unchanged
  views_check: 628 slack figures compared
  views_check: PASS sdc build/views-dev/filled/views/datr_shift.sdc
  views_check: pin table has 299 ports against 299
  views_check: PASS pins build/views-dev/filled/views/datr_pins.csv
  views: 11 views written and checked in build/views-dev/filled/views

The 38 known warnings of the netlist with supplies are the eight macros'
``VDD`` and ``VSS``, which their Liberty does not declare, and the tap, fill
and decap cells, which have no Liberty. Between the first and the last run
the SDC in the checkout gained a false path to every scan input, so the
models now hold 148 setup and 143 hold checks where the first held 164 and
159, and the resolved SDC lists the scan inputs one by one (6,921 lines
where it had 1,031).

Each model was written in a session with one corner loaded. The figures
below are rising edges from the models of the filled copy, and the
unfilled copy gave the same.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion, min / max
     - 280.3 / 424.2
     - 206.9 / 307.9
     - 166.5 / 251.3
   * - ``clk_cfg`` insertion, min / max
     - 319.7 / 372.2
     - 231.9 / 269.1
     - 184.2 / 214.6
   * - ``clk_dec`` insertion, min / max
     - 362.6 / 433.5
     - 263.7 / 313.8
     - 206.5 / 245.9
   * - ``fe_valid`` setup / hold
     - -236.6 / 272.5
     - -182.7 / 207.9
     - -153.1 / 171.3

Driving cells in the timing models
----------------------------------

The models are written with the SDC's ``set_driving_cell`` left out and with
each input's measured transition in its place. For comparison, the SS and FF
models were also written from the committed SDC as it is:

.. list-table::
   :header-rows: 1

   * - arc (ps)
     - SS, driving cell kept
     - SS, transition only
     - FF, driving cell kept
     - FF, transition only
   * - ``clk_core`` max insertion
     - 425.4
     - 424.2
     - 252.0
     - 251.3
   * - ``dec_out_valid`` clock to output, 1.44 fF
     - 617.0
     - 615.6
     - 334.5
     - 333.8
   * - ``dec_soft_valid`` setup
     - -243.0
     - -245.4
     - -147.9
     - -148.8
   * - ``dec_soft_valid`` hold
     - 280.3
     - 282.1
     - 167.1
     - 167.8

These were written from the unfilled copy. With this version of OpenROAD
the driver adds 0.6 to 2.4 ps to the arcs, which the top would then count a
second time.

Checks shown failing
--------------------

Besides the SPEF above, four inputs were broken on purpose:

* A resolved ``datr_func.sdc``, written during development from
  ``5_cts.odb`` with placement parasitics, with the maximum input delay of
  ``fe_valid`` changed from 370 to 300 ps. Writing it again gave the same
  lines, and the per-port slack caught it::

    views_check: FAIL sdc SS max from fe_valid slack 365.66 ps against 295.66 ps

* ``datr_ss.lib`` with ``pin("fe_valid")`` renamed::

    views_check: FAIL liberty Liberty pins: 1 ports missing, first: fe_valid
    views_check: FAIL liberty Liberty pins: 1 ports extra, first: fe_valid_spare

* ``final.gds`` cut to its first 30,000,000 bytes, through make::

    views_check: FAIL gds it ends at byte 30000000 without an ENDLIB record
    flow: 7_view_gds_check failed
    make: *** Deleting file 'build/views-dev/badgds/views/datr.gds'

* The netlist step with ``VIEW_TIMEOUT=1``, which stops every session
  after one second::

    views: netlist from build/views-dev/timeout/final.odb
    flow: 7_view_netlist failed

The checks run alone exited with status 1, and make with status 2. The
first run of both SDC checks also failed, on a real fault of the check.
``write_sdc`` lists the macro derates in no fixed order, so the file written
again differed in the order of two lines::

  views_check: FAIL sdc written again, it differs: 'set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x256/fakeram7_256x256}]' became 'set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]'

The lines are now compared sorted.

The routed database of the routing stage
----------------------------------------

A ``final.odb`` and ``final.gds`` from the routing stage appeared during the
work and were copied to a scratch folder. ``make -k -j2 views`` on them
wrote and passed the GDS, LEF, both netlists and the pin table, and stopped
at the SPEF for the same reason as above::

  views_check: 6571893 records, 196 structures, 324 labels
  views_check: PASS gds build/views-dev/final/views/datr.gds
  views_check: PASS lef build/views-dev/final/views/datr.lef
  views_check: PASS netlist build/views-dev/final/views/datr.v
  views_check: PASS netlist build/views-dev/final/views/datr_pg.v
  views_check: PASS pins build/views-dev/final/views/datr_pins.csv
  views_check: FAIL spef read_spef: 224 warnings, first: [WARNING STA-1652] build/views-dev/final/final.spef line 269449, pin clk_dec_balance_6:20 not found.
  views_check: FAIL spef 11 drivers partially annotated, first: clk_dec_balance_1/Y clk_dec_balance_10/Y clk_dec_balance_11/Y clk_dec_balance_3/Y clk_dec_balance_4/Y
  make: Target 'views' not remade because of errors.

That database was routed from a clock tree built before the renaming, so
its models, resolved SDC files and ``datr.spef`` do not exist yet.

Near the end a detailed-routed database built with the current clock-tree
stage (``6_2_detail_route.odb``, before fill) was copied and extracted. Its
SPEF read cleanly::

  extract: build/views-dev/rel/final.odb, 40701 routed signal nets
  views_check: 443 drivers unannotated, 443 of them without a load
  views_check: *PORTS has 299 ports against 299
  views_check: PASS spef build/views-dev/rel/final.spef

On it the LEF, both netlists, the pin table, the three models and both
resolved SDC files were then written and passed their checks. Its GDS was
not written, since that needs the filled database.

Notes
-----

Setting a resistance on M8 and M9 before extraction, as the power-grid
stage does, gave a SPEF that differed only in its date line, since only the
supply nets use those layers. The extraction therefore sets none.

With all three corners loaded, as the SDC step loads them, OpenSTA warns
(STA-1111, 28 times) that the FF Liberty of the RVT ``XOR2``, ``XNOR2`` and
``HAxp5`` cells lacks some arcs of the SS one. The kit links that FF file to
a newer release (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``). The warnings
come before the SDC is read, and the committed and resolved files are timed
the same way. The models, written with one corner loaded, are not affected.

Not checked
-----------

The views of a filled ``final.odb`` built with the current clock-tree
stage, which did not exist before the end of the work. Whether a
top-level flow reads the LEF and the models as intended. Timing of the
block from the models against flat timing with ``datr.v`` and
``datr.spef``.
