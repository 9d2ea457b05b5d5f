003 First placement of the full RTL
===================================

``make ci-flow`` and ``make place`` ran the full RTL from synthesis to the
legalized placement with 4 threads, at the real clocks and the slow corner
(SS). The RTL changed several times while the flow was brought up, the last time
to P = 5; the content stamps reran synthesis each time and the later stages
only where the netlist changed. The table compares the first full run at
P = 4 with the run at P = 5 that the floorplan document describes.

.. image:: 003-first-placement.png
   :width: 100%

The picture shows the macros in blue, the standard cells in orange and the
pins in red.

.. list-table::
   :header-rows: 1

   * - figure
     - P = 4
     - P = 5
   * - synthesized standard cells
     - 31,812
     - 37,272
   * - flip-flops swapped to SDFH
     - 5,311
     - 5,886
   * - core (um)
     - 379.94 x 108.54
     - 386.53 x 110.43
   * - band (um)
     - 24.54
     - 26.43
   * - placed standard cells after repair
     - 31,674
     - 36,849
   * - cell area after placement (um2)
     - 4,703
     - 5,414
   * - utilization after placement
     - 53.2%
     - 53.0%
   * - WNS clk_core / clk_cfg / clk_dec (ps)
     - +89.8 / +297.8 / +266.1
     - +96.2 / +232.7 / +287.3
   * - WNS of the crossing bounds (ps)
     - +752.1
     - +759.0
   * - TNS (ps)
     - 0
     - 0
   * - SLVT share of cells
     - 4.5%
     - 5.8%
   * - global route overflow
     - 0
     - 0

From the P = 5 logs::

  place: clk_core   WNS 96.2 ps, TNS 0.0 ps, 0 failing endpoints
  place: clk_cfg    WNS 232.7 ps, TNS 0.0 ps, 0 failing endpoints
  place: clk_dec    WNS 287.3 ps, TNS 0.0 ps, 0 failing endpoints
  place: scan_clk   WNS 6695.9 ps, TNS 0.0 ps, 0 failing endpoints
  place: 36849 standard cells (taps, fill and decap aside: 5068), cells 5414.2 um2, macros 17226.2 um2, utilisation 53.0%
  Total          4809038        471947            9.81%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 337397 um

Slack is with ideal clocks, the 5% and 10% derates and the setup
uncertainty; the flow SDC also times ``scan_clk``. The P = 4 cell count was
taken again from its database with the final counting rule, which counts tie
cells as cells and only taps, fill and decap as physical cells.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 146
   * - floorplan with scan swap
     - 18
   * - power grid with its connectivity check
     - 98
   * - global placement
     - 528
   * - repair, legalization and the congestion estimate
     - 128

Another flow and a bench ran on the machine at the same time; the same stages
took 99, 17, 77, 325 and 61 s on a quieter machine at P = 4.

Observations
------------

The placer puts the capture packer next to the second sample-store channel
and the compute region, not in the band over the sample store, which stays
nearly empty, and it collects the ``fe_*`` pins at the east end of their span.
The band height is therefore not a constraint at this size, and the growth
allowance stays at 0. If the capture path needs to sit under its pins later,
a region for ``u_capture`` in the band is the step to take.

Not checked
-----------

Hold was not analysed, since the clocks are ideal until the trees are built.
No detailed routing or DRC was run. The scan chains are not stitched, so the
scan inputs drive nothing and every SI pin is tied low.
