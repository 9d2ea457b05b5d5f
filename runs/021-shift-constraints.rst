021 Shift constraints through the clock gates, and release 2.0.1
=================================================================

The shift-mode SDC held ``scan_en`` at 1 on its port. OpenSTA passes no
clock edge through an ICG whose ``SE`` or ``ENA`` is held at 1, so every
register behind a clock gate had no clock in shift mode, and the timer gave
no warning. The own hold, clock and timing reports moved the constant to
the other loads in their session, but sign-off's shift mode, the views
stage and the resolved hand-off file read the file as written. This record
mends the file, adds a check of the resolved files, rebuilds the flow on
this machine and signs the result off as release 2.0.1.

Cause and fix
-------------

The file now walks the ``scan_en`` net through its buffers by query and
holds every load at 1 but the ``SE`` and ``ENA`` pins of the clock gates
(6,053 pins on the placed database). The session script no longer moves
the constant, so the own reports read the file as sign-off does.
Sign-off's early run on the placed database (``signoff run
signoff/datr.toml --early``) first failed ``constrained`` on the new file::

  fail input_delay/shift: 1 inputs have no set_input_delay: scan_en
  fail endpoints/shift: 205 endpoints are unconstrained: spare_0_gate/ENA, spare_0_gate/SE, ...

so ``scan_en`` carries the scan budget (2,000 / 0 ps against ``scan_clk``)
to the gate pins in shift mode, and the early run then passed
(``timed_endpoints`` 16,037, against 15,832 with the earlier file).

The views stage now counts the cell pins that end a timed hold path at SS
with the committed file, and the check of each resolved SDC counts them
again and fails when a shift count is below 0.9 of func mode's. Run on this
record's database before the last repair stage, with the earlier shift
file (a scratch copy of the checkout), it failed::

  views_check: 259 cell pins end a timed hold path at SS, 259 with the committed file, 7716 in func mode
  views_check: FAIL sdc 259 timed hold endpoints at SS with the resolved shift file, against 7716 in func mode
  views_check: FAIL sdc 259 timed hold endpoints at SS with the committed shift file, against 7716 in func mode

and with the corrected file, in the views stage on release 2.0.1's final
database, it passed::

  views_check: 8052 cell pins end a timed hold path at SS, 8052 with the committed file, 7716 in func mode
  views_check: PASS sdc build/datr/views/datr_shift.sdc

Rebuild on this machine
-----------------------

The build folders of record 020 did not survive the move to this machine,
so release 2.0's database could not be read again. ``make signoff
THREADS=8`` ran in a clean clone of ``70525a6`` (the flow and design files
of ``22300b6``) with an empty build folder. Stage times: synthesis 90 s,
global placement 250 s, trees 557 s and 231 s, routing 1,210 s, post-route
repair 1,474 s. The tree stage's repair step mirrored 13,365 cells, as
record 019's working run did and not as runs A and B of record 020
(13,366), so every later stage differs from release 2.0 (DR26). A second
clean clone, run to the tree stage alone, gave the same ``5_cts.odb`` byte
for byte. The clone's run was stopped in its sign-off step once the views
had been written, and the build folder was taken on in the working
checkout with the corrected shift file (``6f3649b``).

Sign-off on that database, ``signoff run signoff/datr.toml -j 4`` inside
``make signoff``, failed one group::

  FAIL  electrical   6 of 13 items passed, 879 s
          fail slew/func/SS: 36 pins over; worst _43000_/A 0.3421 ns (at most 0.32), _42681_/C 0.3421 ns (at most 0.32)
          fail slew/func/FF: 47 pins over; worst _43000_/A 0.3562 ns (at most 0.32), _42681_/C 0.3562 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  SIGNOFF FAIL datr (not signed off): 28 passed; failed: electrical

The slew misses lie on the loads of ``place4230``, a ``BUFx6f`` that
drives 91 gates. The post-route stage had repaired slew before its final
route (one violation left), and the final route lengthened that net. The
``port_buffers`` miss was not new to this database: the stitch stage hangs
the 16 scan-out gates on the port's own net, and sign-off judges the port
now that ``scan_en`` is timed in shift mode (DR29). Its shift hold was
+22.1 / +11.9 / +7.1 ps at SS / TT / FF, and func hold +33.2 / +16.1 /
+2.5 ps.

The last repair stage (``aeafb31``, ``flow/fix.tcl``, 1,335 s) runs after
the post-route stage. It moved the 16 gates behind the port buffer
(``input147``), inserted 4 buffers on the three nets over the slew limit,
repaired hold to the 16 ps margin again (145 buffers), and routed every
net anew::

  fix: 47 slew and 0 capacitance violations before
  fix: 16 loads of scan_en moved behind input147
  fix: 0 slew and 0 capacitance violations after
  fix: hold WNS 43.6 ps at SS
  fix: hold WNS 24.8 ps at TT
  fix: hold WNS 15.9 ps at FF

Clearing only the wires of the touched nets was tried first. The detailed
router then laid those nets over the kept wires, and its first pass
counted 515,338 violations half way, so the stage was stopped and routes
every net from a fresh global route, as the post-route stage does.

Sign-off of release 2.0.1
-------------------------

``make gds views`` and then ``make signoff`` (each ``THREADS=8``), in the
working checkout at ``aeafb31`` on the same build folder, ran fill, GDS,
extraction and the views (the shift check's counts are those quoted
above), then ``signoff run signoff/datr.toml -j 4``::

  PASS  electrical   13 of 13 items passed, 698 s
  PASS  slack        36 of 36 items passed, 699 s
  PASS  clocks       16 of 16 items passed, 1089 s
  PASS  drc          3 of 3 items passed, 2029 s
          note: the deck ran on 94 of the die's 468 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2073 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own script passed::

  clock_report: PASS SS shift scan_clk  6042 sinks, insertion 339.9 ps, skew 60.2 ps, mean 313.3 ps, macros 279.6 to 331.0
  clock_report: PASS SS func  clk_core  5445 sinks, insertion 310.1 ps, skew 59.3 ps, mean 283.5 ps, macros 263.5 to 301.3
  cell_report: PASS hold_area    4339 hold cells, 438.3 um2, 7.05% of standard-cell area, limit 10%
  scan_shift: PASS, 16 chains of 376 to 377 flops
  workload_netlist: PASS, pass_cycles 7395 on the netlist of build/datr/final.odb, within 36864/5 + 184 = 7556.8, 616 s in all
  check_floorplan: PASS kept_floorplan   348 lines of die, pins, macros and grid, 0 changed or new, 0 lost
  spare_report: PASS
  signoff: PASS, every step passed

The hold report read the shift file as sign-off does, with no constant
moved, and timed 6,024 scan-segment endpoints at SS (+29.4 ps). After it,
``signoff run signoff/datr.toml --release -j 4`` ran in the working
checkout at ``aeafb31`` (only documents uncommitted)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 1048 s
  PASS  slack        36 of 36 items passed, 1049 s
  PASS  clocks       16 of 16 items passed, 1326 s
  PASS  drc          3 of 3 items passed, 2178 s
  PASS  mutants      2 of 2 items passed, 2226 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0 (record 020, run B)
     - this rebuild before the last repair stage
     - release 2.0.1
   * - setup at SS with OCV, extracted
     - 0 ps
     - +27.1 ps
     - +28.2 ps
     - +37.5 ps
   * - hold, func SS / TT / FF
     - 0 ps
     - +33.2 / +15.7 / +2.1 ps
     - +33.2 / +16.1 / +2.5 ps
     - +40.7 / +23.1 / +8.0 ps
   * - hold, shift SS / TT / FF
     - 0 ps
     - +21.9 / +12.5 / +8.7 ps (reports' own session)
     - +22.1 / +11.9 / +7.1 ps
     - +29.4 / +20.8 / +9.6 ps
   * - data-pin slew
     - 320 ps
     - no pin over
     - 36 to 47 pins over, 356.2 ps worst at FF
     - no pin over, 273.4 ps worst at SS
   * - ``scan_en`` port buffer
     - sign-off ``port_buffers``
     - not judged (port held constant)
     - failed
     - passed
   * - skew at SS: clk_core, clk_cfg, clk_dec, scan_clk
     - 80 ps
     - 61.0, 24.0, 39.3, 61.0 ps
     - not measured
     - 59.3, 22.4, 36.3, 60.2 ps
   * - insertion at SS: clk_core, clk_cfg, clk_dec, scan_clk
     - 350 ps
     - 309.7, 285.3, 182.8, 339.3 ps
     - not measured
     - 310.1, 283.1, 179.5, 339.9 ps
   * - hold cells
     - 10% of standard-cell area
     - 6.82% (4,189)
     - not measured
     - 7.05% (4,339 cells, 438.3 um2)
   * - SLVT share
     - 25% of cells
     - 7.58%
     - 7.6% (post-route stage's count)
     - 7.56% (3,256 of 43,069)
   * - static IR drop, VDD / VSS
     - 2.5%
     - 1.15% / 1.47%
     - 1.48% (VSS)
     - 1.16% / 1.48%
   * - power at TT on the workload
     -
     - 81.97 mW
     - 81.97 mW
     - 81.97 mW
   * - wire length
     -
     - 315,318 um
     - 315,340 um
     - 315,206 um

The setup figure of the column before the last repair stage is the
post-route stage's own (``eco: clk_core WNS 28.2 ps``); sign-off's run on
that database gave +28.2 ps as well. The picture is release 2.0.1's final
layout by unit with the spare clusters marked, drawn by ``flow/image.tcl``
and ``flow/image.py`` as ``make layout-image MARK='spare_*'`` runs them, on
the final ``final.odb``.

.. image:: 021-final-layout.png

Not met, unchecked or thin
--------------------------

* Release 2.0's database could not be read again, and this machine's
  rebuild differs from it from the tree stage on (DR26). The two runs here
  gave the same tree stage; no third run was made.
* A single ``make signoff`` of ``aeafb31`` from an empty build folder was
  not run; the database was built in the two steps above.
* Hold at FF is +8.0 ps (func, an input path from ``fe_sample[15]``) and
  +9.6 ps (shift, a sample macro's data input), against the 16 ps margin.
  The last repair stage's own timing read +15.9 ps at FF on the same wires;
  the difference was not analysed.
* The stitch stage still hangs the scan-out gates on the ``scan_en`` port's
  net, and the functional ECO stage hangs a new flip-flop's ``SE`` there;
  the last repair stage moves every such load behind the port buffer.
* ``flow/fix.tcl`` repeats about 35 lines of the post-route stage's
  clearing and routing steps.
* The views check's threshold (0.9 of func mode's count) is a judgement,
  not derived; shift mode ends hold paths at 8,052 cell pins and func mode
  at 7,716.
* Sign-off's ``clock_skew_ns`` figure reads 78.1 ps against the clock
  report's 60.2 ps; not analysed.
* Sign-off's DRC ran on its default sample of 94 of 468 windows; no other
  draw was run on this database.
* Sign-off's shift-mode figures with the earlier file were not taken: the
  clone's sign-off step was stopped, so sign-off's own view of the fault
  was not measured.
