009 Own timing and area checks
==============================

The targets that the sign-off command does not measure are covered by three
reports of the project's own. Make runs them outside CI on the routed database
``build/datr/final.odb`` (``ODB=`` names another) with its extraction
``build/datr/final.spef`` when that exists (``SPEF=`` names another).
``make own-checks`` runs all three one after another and fails if any of
them fails.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - fails when
   * - ``hold-report``
     - ``scripts/hold_report.tcl``
     - worst hold slack, endpoints, failing endpoints, hold cells and their
       area for each group, mode and corner
     - any line has negative slack or no timed endpoint
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - insertion delay, skew and mean arrival of each domain at each corner
       (``clk_core``, ``clk_cfg`` and ``clk_dec`` in func mode, ``scan_clk`` in
       shift mode), macro clock pins counted as sinks
     - skew is over 80 ps or insertion over 350 ps
   * - ``cell-report``
     - ``scripts/cell_report.tcl``
     - hold-cell area over standard-cell area, SLVT share of cells and
       utilisation at floorplan
     - over 10%, over 25%, or outside 52 to 54%

Every report also fails on a missing database, chain list, SDC, Liberty or
SPEF, on a line of its own results that it cannot read, and on a session that
crashes or stops.

Running the reports
-------------------

The hold and clock reports run one OpenROAD session for each corner (SS, TT,
FF) and mode (func, shift), because a generated clock's latency mixes the
corners when several are loaded at once. Each session reads the database, the
corner's Liberty alone (LVT, RVT and SLVT, plus the two macro views, which are
typical at every corner), the parasitics and the mode's SDC with the tree
marked as built, and it propagates the clocks. ``CHECK_JOBS`` sessions (3 by
default) run at once on ``THREADS`` threads each. A session takes under a
minute on the clock-tree database, so each report takes about two minutes. The tables are written to ``build/datr/reports/hold_report.txt`` and
``clock_report.txt``, with each session's log in a folder of the same name.

Without a SPEF the two timing reports stop. For development you can set
``ESTIMATE=1``, which estimates placement parasitics with the clock wires on
the layer that the flow settings name, and every report header then says in
capitals that the figures are not for sign-off. With a SPEF, a session stops
when a net that drives a load has no parasitics after the SPEF is read.

To try other clock limits, set ``SKEW_LIMIT`` and ``INSERTION_LIMIT`` (ps), as
before::

  make clock-report SKEW_LIMIT=200 INSERTION_LIMIT=700

The SDCs set no clock-path slew limit (``set_max_transition -clock_path``)
today, so none of these reports measures clock slew.

Hold groups
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - modes
     - endpoints
   * - ``core/cfg``
     - func, shift
     - one line each way: the worst path to every endpoint of a register
       clocked by one tree from a register or macro clocked by the other
   * - ``sram``
     - func, shift
     - every macro input with a hold check in the macro's Liberty, one line
       for each macro and clock pin, so both ``fakeregfile_64x64`` macros
       get a ``wclk`` and an ``rclk`` line
   * - ``scan``
     - shift
     - the SI pin of every flip-flop in ``scan_chains.txt``, and on a line of
       its own the D pins of the lockup latches with the SI pins that follow
       them

A register belongs to the tree whose clock mux its clock pin is traced back
to, through buffers and clock gates. In shift mode, where ``scan_clk`` drives
all three trees, the ``core/cfg`` lines therefore compare the same registers
as in func mode. The scan group also fails when the number of DLL latches in
the database differs from the number of domain changes in the chain list.
Macro inputs without a timed path are counted as untimed in the session log,
for example the tied ``wmask_in`` bits and, in shift mode, the enables that
``scan_en`` holds inactive. The ``sram`` lines rest on the macros' typical
Liberty, so they are estimates.

A hold cell is an instance whose name begins with ``hold``, or an HB or DLY
cell. It is counted in every line that has an endpoint in its fan-out through
logic, so one cell can count in several lines.

Clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The shift SDC holds ``scan_en`` at 1, and OpenSTA passes no clock edge through
an ICG whose SE is held at 1. Every register behind a gate then loses its
clock. With the shift SDC read as it is, OpenSTA found hold paths to 417
endpoints at SS, against 13,654 in func mode. In shift mode both timing
reports therefore move the constant from the ``scan_en`` port to each of its
loads except the SE pins of the clock gates::

  hold_report: SS shift scan_en held at 1 on 5898 pins and released on 100 clock gates

A gate with SE high passes its clock in silicon, so nothing else changes.

Cell report
~~~~~~~~~~~

Taps, fillers and decaps are left out of the standard cells for both shares.
The utilisation at floorplan is already judged by the ``utilisation`` item of
``scripts/check_floorplan.tcl`` (synthesized cell area plus macro area over
the core, 53% within one point). The cell report runs that check on
``2_floorplan.odb`` and takes the item's verdict, so the figure is computed in
one place.

Runs on the clock-tree database
-------------------------------

The reports were run on a copy of the ``5_cts.odb`` of record 006 with
placement parasitics, so none of the figures below is a sign-off figure::

  make own-checks ODB=build/checks/5_cts.odb FLOORPLAN_ODB=build/checks/2_floorplan.odb ESTIMATE=1

The cell report passes::

  cell_report: 38171 standard cells, 5614.8 um2, with 5059 taps, fillers and decaps left out
  cell_report: PASS hold_area    969 hold cells, 98.9 um2, 1.76% of standard-cell area, limit 10%
  cell_report: PASS slvt         2248 SLVT of 38171 cells, 5.89%, limit 25% (LVT 9680, RVT 26243)
  cell_report: PASS utilisation  52.9% at floorplan, target 53.0%, from check_floorplan on 2_floorplan.odb
  cell_report: PASS

The hold report fails on 25 of its 78 lines. Hold was repaired at SS only, so
the misses grow towards FF, most of all at the macro inputs, whose 50 ps hold
check does not shrink with the corner::

  group    paths                                              mode  corner  worst ps endpoints failing hold cells   area um2
  core/cfg clk_cfg to clk_core                                func  SS           3.8       100       0          2       0.20
  core/cfg clk_cfg to clk_core                                func  FF         -10.5       100      10          2       0.20
  core/cfg clk_core to clk_cfg                                shift FF           6.4        43       0          2       0.20
  sram     u_output.u_fifo.u_ram.u_macro rclk                 func  FF         -39.0         7       6          1       0.10
  sram     u_output.u_fifo.u_ram.u_macro wclk                 func  FF         -34.4        71      64         64       6.53
  sram     u_sample_store.u_ram0.u_macro clk                  func  FF         -17.6       262      62          0       0.00
  scan     domain changes (2 lockup latches)                  shift FF          17.6         4       0          0       0.00
  scan     segments                                           shift SS          -8.8      5887       9        724      73.89
  scan     segments                                           shift FF         -14.5      5887     135        724      73.89
  hold_report: FAIL 25 lines with negative hold slack

Of the 969 hold cells, 724 delay scan segments, 65 macro inputs and 2 the
``core/cfg`` paths. In shift mode 186 delay no endpoint of the three groups. Worst hold slack at the macro inputs, per macro and clock pin
in func mode:

.. list-table::
   :header-rows: 1

   * - macro and clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_output.u_fifo`` ``rclk``
     - 7.4
     - -21.3
     - -39.0
   * - ``u_output.u_fifo`` ``wclk``
     - 13.4
     - -16.3
     - -34.4
   * - ``u_soft_store.u_fifo`` ``rclk``
     - 43.5
     - 8.2
     - -12.0
   * - ``u_soft_store.u_fifo`` ``wclk``
     - 33.2
     - 1.4
     - -16.9
   * - ``u_sample_store.u_ram0`` to ``u_ram3``
     - 70.2 to 89.3
     - 18.4 to 28.2
     - -17.6 to 1.8
   * - ``u_soft_store.u_ram0`` and ``u_ram1``
     - 63.1 and 86.3
     - 23.0 and 38.1
     - -0.7 and 10.3

The clock report fails on 8 of its 12 domains. The first run, with the clock
wires estimated on M5 as the database was built, gave exactly the SS figures
of record 006, which were taken with the flow SDC and ``scan_en`` free. The
flow settings then moved the clock wires to M6, and the run through make used
that:

.. list-table::
   :header-rows: 1

   * - figure
     - record 006 (SS)
     - first run (SS, M5)
     - make run (SS, M6)
     - make run (TT)
     - make run (FF)
   * - ``clk_core`` insertion, skew
     - 488.1, 139.2
     - 488.1, 139.2
     - 485.3, 139.9
     - 347.0, 96.9
     - 288.2, 90.7
   * - ``clk_cfg`` insertion, skew
     - 472.3, 36.5
     - 472.3, 36.5
     - 459.0, 31.2
     - 321.2, 22.8
     - 249.0, 18.9
   * - ``clk_dec`` insertion, skew
     - 464.4, 69.3
     - 464.4, 69.3
     - 466.5, 72.5
     - 336.8, 49.8
     - 267.5, 41.6
   * - ``scan_clk`` insertion, skew
     - 597.7, 150.3
     - 597.7, 150.3
     - 580.0, 139.9
     - 419.6, 101.1
     - 342.0, 90.7

::

  clock_report: FAIL FF func  clk_core  5408 sinks, insertion 288.2 ps, skew 90.7 ps, mean 231.7 ps, macros 197.5 to 288.2
  clock_report: PASS FF func  clk_dec    307 sinks, insertion 267.5 ps, skew 41.6 ps, mean 245.5 ps, macros 225.9 to 267.5
  clock_report: FAIL FF shift scan_clk  5901 sinks, insertion 342.0 ps, skew 90.7 ps, mean 287.4 ps, macros 251.3 to 342.0
  clock_report: FAIL, 8 domains over the limits

With ``SKEW_LIMIT=200 INSERTION_LIMIT=700`` every domain passed and the
report ended with ``clock_report: PASS``.

Failing inputs
~~~~~~~~~~~~~~

Each report was also run on broken inputs, and each stopped with a non-zero
exit:

.. list-table::
   :header-rows: 1

   * - input
     - lines
   * - no SPEF and no ``ESTIMATE``
     - ``hold_report: FAIL parasitics: set DATR_SPEF to the routed design's SPEF, or DATR_ESTIMATE=1 to estimate them for development``
   * - a database that does not exist
     - ``clock_report: FAIL database: 'build/checks/missing.odb' is missing``, and through make ``No rule to make target``
   * - a floorplan database that does not exist
     - ``cell_report: FAIL database: 'build/checks/missing.odb' is missing``
   * - a text file given as SPEF
     - ``[ERROR STA-1670] ... line 1, syntax error`` in every session, then ``clock_report: FAIL, SS func session failed``
   * - a chain list with one flip-flop renamed
     - ``hold_report: FAIL SS shift: u_capture.no_such_flop/SI from the chain list is not in the database``, then ``hold_report: FAIL SS shift session failed``
   * - a SPEF written from the same database in another build folder
     - ``hold_report: FAIL SS func: 12 driven nets have no parasitics in the SPEF, for example clk_dec_balance_1/Y ...``

The last case is a real fault that the routed design will meet too. The
clock tree stage names each ``clk_dec`` balance buffer and the net that drives
it alike (``clk_dec_balance_11``), and OpenSTA reads the net's internal nodes
(``clk_dec_balance_11:1``) as pins of the instance::

  [WARNING STA-1652] ... line 845312, pin clk_dec_balance_11:0 not found.

The balance chain of ``clk_dec`` is then left without parasitics. The nets
must get names of their own before the hold and clock reports can pass on an
extracted SPEF.

Not checked
-----------

No extracted SPEF of the routed design exists yet, so the SPEF path was run
only on the two broken files above. Hold at the scan inputs in func mode is
timed by the Liberty but is not grouped here, since ``scan_en`` is low
there. In shift mode the reset pins miss hold into their synchronizers by
up to 53 ps at SS, because the shift SDC gives them the scan budget with no
hold exception. Port paths and the clock slew are left to the sign-off
command.
