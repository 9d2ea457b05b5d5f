020 Release 2.0 from a clean checkout
=====================================

Release 2.0 is signed off from ``make signoff THREADS=8`` in a clean
clone with an empty build folder. Two such runs were made. The first, of
commit ``4fb86a5``, failed the clock report on ``scan_clk`` insertion; the
post-route stage was mended in ``22300b6``, and the second run, of that
commit, is the database of release 2.0. Each clone stood outside the
project's usual place, where sign-off's ``lock`` has nothing to compare and
is not applicable; the ``--release`` run below, in the working checkout,
judged it.

Run A: clean clone of 4fb86a5
-----------------------------

Stage times at 8 threads: synthesis 96 s, global placement 282 s, trees
605 s and 232 s, routing 1,359 s, post-route repair 1,450 s, about 70
minutes to GDS; the views took 12 minutes, sign-off 33 minutes (``-j 4``)
and the own scripts 32 minutes.

Every stage through the tree stage (``5_1_cts.odb``) gave the same database
as record 019, byte for byte. The tree stage's repair step did not::

  record 019  [INFO DPL-0020] Mirrored 13365 instances
              [INFO DPL-0022] HPWL after           275798.9 u
  run A       [INFO DPL-0020] Mirrored 13366 instances
              [INFO DPL-0022] HPWL after           275798.3 u

The legalised placement before ``optimize_mirroring`` was the same in both
(HPWL 279,674.1 um), so the command itself decided one cell differently.
Its public source orders the nets of equal length by a table keyed on their
addresses in memory, which can differ between runs; a later upstream change
is titled "dpl: make optimize_mirroring deterministic". That reading is of
the public source only; the installed build's source was not read. Every
later stage differs from record 019, and ``final.def`` has MD5
``d98669b4116228f6ed5d00018c68b819``. The two runs of this record, A and B,
gave the same tree stage (13,366 mirrored, ``5_cts.odb`` equal), so the
command does not differ on every run.

``signoff run signoff/datr.toml -j 4`` inside ``make signoff``::

  PASS  slack        36 of 36 items passed, 436 s
  PASS  clocks       16 of 16 items passed, 1053 s
  PASS  drc          3 of 3 items passed, 1954 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own script passed but one, and ``make signoff`` ended in ``FAIL``::

  clock_report: FAIL SS shift scan_clk  6042 sinks, insertion 351.4 ps, skew 76.6 ps, mean 314.3 ps, macros 274.8 to 331.8
  clock_report:   earliest u_soft_store.u_fifo.u_ram.u_macro/rclk, latest u_ctrl.state[2]$_SDFF_PN0_/CLK
  signoff: base FAIL: own-checks

Record 019 had 349.6 ps there. The other figures of run A: setup +26.8 ps
at SS; hold +36.8 / +18.1 / +3.8 ps in func and +22.0 / +13.0 / +7.3 ps in
shift at SS / TT / FF; ``clk_core`` 321.8 ps insertion and 76.6 ps skew at
SS; hold cells 6.79% (4,172); SLVT 7.62%; chains 376 to 377.

Why scan_clk was late
---------------------

The latest ``clk_core`` registers at SS, timed on run A's final database,
were two small gated trees of the control unit: the sequencer gate's 12
registers at 321.2 to 321.8 ps and the detector gate's 10 at 319.2 to
320.0 ps, 35 to 37 ps after the domain's mean of 284.8 ps. The next were
at 310.1 ps. Below each gate (ICGx1) the tree builder had put a root
buffer and two leaf buffers (BUFx24) for 11 to 13 registers, about 21 to
27 ps a level at SS::

  delaybuf_16_clk_core/Y (BUFx24)                     241.6
  u_ctrl.u_gate_sequencer.u_icg/GCLK (ICGx1)          270.9
  clkbuf_0_u_ctrl.sequencer_clk/Y (BUFx24)            297.9
  clkbuf_1_0__f_u_ctrl.sequencer_clk/Y (BUFx24)       321.1
  u_ctrl.state[2]$_SDFF_PN0_/CLK                      321.8

The post-route stage already took the builder's delay buffers out ahead of
late branches (four on run A), but no buffer inside a gated tree. Of the 86
clock gates that ``clk_core`` passes in func mode, 85 drive a root buffer.

Two ways were tried on run A's routed database, each by running the
post-route stage alone (6 threads) and the clock report on its result:

.. list-table::
   :header-rows: 1

   * - trial
     - buffers taken out
     - scan_clk insertion at SS
     - clk_core skew at SS
     - setup at SS
     - hold at FF
   * - run A as built
     - 4 delay buffers
     - 351.4 ps
     - 76.6 ps
     - +26.8 ps
     - +3.8 ps
   * - root buffers of small late gated trees
     - 1 delay buffer, 9 roots (the count limit, 10)
     - 348.0 ps
     - 68.3 ps
     - +53.5 ps
     - +1.3 ps
   * - leaf buffers of small late gated trees (``22300b6``)
     - 2 delay buffers, 18 leaves of 10 trees (the count limit, 20)
     - 339.3 ps
     - 61.0 ps
     - +27.1 ps
     - +2.1 ps

Without its root, a gate's ICGx1 drove both leaves and its delay rose from
about 21 to 41.9 ps, so the first way gained only 3.4 ps; the latest
register was then the loop filter's ``slip_sum[13]``. Taking out the leaves
leaves the root (BUFx24) driving the tree's registers itself, as many as
the builder hangs on one leaf. ``22300b6`` takes a leaf out when its gated
tree has at most 16 registers and its registers are more than 25 ps after
the mean, latest first, and at most 20 buffers in all.

Run B: clean clone of 22300b6
-----------------------------

``make signoff THREADS=8`` in a clean clone of ``22300b6`` with an empty
build folder, from 04:27 to 07:03 UTC. Stage times: synthesis 111 s,
global placement 320 s, trees 654 s and 277 s, routing 1,444 s, post-route
repair 1,707 s, about 78 minutes to GDS. The tree stage gave run A's
database again (13,366 cells mirrored, ``5_cts.odb`` equal), and so did the
routing (``6_2_detail_route.odb`` equal); the post-route stage gave the
same database as the second trial above (``6_3_eco.odb`` equal), which
that trial had reached at 6 threads. ``final.def`` has MD5
``10d91e6717ae17f6a662bc2f18d38912``.

The post-route stage took out 20 buffers (two delay buffers and 18 leaves
of 10 gated trees, among them both of the sequencer's and the detector's),
the count limit; the last of them was 25.3 ps after the mean. It then
delayed six early gates, hung ``scan_clk`` on the trees' means as before,
and repaired hold to its 16 ps margin with 440 buffers::

  eco: 20 buffers taken out of late branches
  eco: clk_core   WNS 27.1 ps, TNS 0.0 ps, 0 failing endpoints
  eco: clk_core hold WNS 2.1 ps at FF

``make views`` wrote and checked 11 views. ``signoff run signoff/datr.toml
-j 4`` inside ``make signoff``::

  PASS  slack        36 of 36 items passed, 411 s
  PASS  equiv        6 of 6 items passed, 626 s
  PASS  clocks       16 of 16 items passed, 731 s
  PASS  ir           2 of 2 items passed, 1364 s
  PASS  gatesim      24 of 24 items passed, 1591 s
  PASS  rtl          6 of 6 items passed, 1646 s
  PASS  drc          3 of 3 items passed, 2241 s
          note: the deck ran on 94 of the die's 468 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2288 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Then every own script passed, and ``make signoff`` ended::

  clock_report: PASS SS shift scan_clk  6042 sinks, insertion 339.3 ps, skew 61.0 ps, mean 313.0 ps, macros 278.6 to 331.2
  clock_report: PASS SS func  clk_core  5445 sinks, insertion 309.7 ps, skew 61.0 ps, mean 283.3 ps, macros 262.5 to 301.5
  cell_report: PASS hold_area    4189 hold cells, 423.0 um2, 6.82% of standard-cell area, limit 10%
  scan_shift: PASS, 16 chains of 376 to 377 flops
  workload_netlist: PASS, pass_cycles 7395 on the netlist of build/datr/final.odb, within 36864/5 + 184 = 7556.8, 894 s in all
  check_floorplan: PASS kept_floorplan   348 lines of die, pins, macros and grid, 0 changed or new, 0 lost
  spare_report: PASS
  signoff: base PASS, every step passed
  signoff: PASS, every step passed

The hold report, the timing report, ``make xcheck`` and ``make
xcheck-netlist`` passed too. The latest ``clk_core`` register at SS is now
``u_sample_store.read_en`` (309.7 ps).

After ``make signoff`` had ended, ``signoff run signoff/datr.toml --release
-j 4`` ran in the working checkout at ``22300b6``, with its build folder
linked to run B's (``final.def`` MD5 ``10d91e67...`` read there), beside
two more DRC draws::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 556 s
  PASS  clocks       16 of 16 items passed, 1250 s
  PASS  drc          3 of 3 items passed, 2288 s
  PASS  mutants      2 of 2 items passed, 2328 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS datr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - record 019
     - run A
     - run B (release 2.0)
   * - setup at SS with OCV, extracted
     - 0 ps
     - +27.0 ps
     - +26.8 ps
     - +27.1 ps
   * - hold, func SS / TT / FF
     - 0 ps
     - +38.5 / +21.2 / +7.1 ps
     - +36.8 / +18.1 / +3.8 ps
     - +33.2 / +15.7 / +2.1 ps
   * - hold, shift SS / TT / FF
     - 0 ps
     - +27.3 / +17.2 / +9.6 ps
     - +22.0 / +13.0 / +7.3 ps
     - +21.9 / +12.5 / +8.7 ps
   * - skew at SS: clk_core, clk_cfg, clk_dec, scan_clk
     - 80 ps
     - 76.4, 25.1, 38.9, 76.4 ps
     - 76.6, 26.8, 39.6, 76.6 ps
     - 61.0, 24.0, 39.3, 61.0 ps
   * - insertion at SS: clk_core, clk_cfg, clk_dec, scan_clk
     - 350 ps
     - 320.0, 286.5, 182.1, 349.6 ps
     - 321.8, 287.4, 182.8, 351.4 ps
     - 309.7, 285.3, 182.8, 339.3 ps
   * - clock-pin slew at TT
     - 60 ps
     - 36.4 ps
     - 37.6 ps
     - 35.2 ps
   * - hold cells
     - 10% of standard-cell area
     - 6.79% (4,175)
     - 6.79% (4,172)
     - 6.82% (4,189 cells, 423.0 um2)
   * - SLVT share
     - 25% of cells
     - 7.62%
     - 7.62%
     - 7.58% (3,254 of 42,917)
   * - static IR drop, VDD / VSS
     - 2.5%
     - 1.15% / 1.47%
     - 1.15% / 1.48%
     - 1.15% / 1.47%
   * - pass length on the final netlist
     - 7,556.8 cycles
     - 7,395
     - 7,395
     - 7,395
   * - scan chains
     - 16, within 5%
     - 376 to 377
     - 376 to 377
     - 376 to 377, 4 lockup latches
   * - nearest spare of each kind
     - 25 um
     - 20.4 to 22.4 um
     - 20.4 to 22.4 um
     - 20.4 to 22.4 um
   * - power at TT on the workload
     -
     - 81.97 mW
     - 81.97 mW
     - 81.97 mW
   * - wire length
     -
     - 315,809 um
     - 315,831 um
     - 315,318 um

The worst hold at FF in func mode lies at ``u_fetch.g_slot[1].word[131]``,
behind the second fetch slot's gate, which the post-route stage delayed by
two buffers (its registers from 250.1 to 275.2 ps at SS) in runs A and B
alike; whether that delay is what costs the hold there was not analysed.
The repair reached its 16 ps margin and the final route took 13.9 ps (12.2
in run A).

The picture is run B's final layout by unit with the spare clusters marked,
drawn by ``flow/image.tcl`` and ``flow/image.py`` as ``make layout-image
MARK='spare_*'`` runs them, on run B's ``final.odb``.

.. image:: 020-final-layout.png


Not met, unchecked or thin
--------------------------

* Hold at FF is +2.1 ps in func mode, below the 16 ps repair margin and
  below the 4 to 6 ps that the integrator's flat timing can take away; the
  final route took 13.9 ps from the repaired figures. The margin was not
  raised after these runs.
* A rebuild is not bit for bit (DR26): ``optimize_mirroring`` decided one
  cell differently in record 019's working run and in the runs of this
  record, from the same placement. Only the public source was read for the
  cause.
* Sign-off's ``clock_skew_ns`` figure reads 80.1 ps on run B (77.4 ps on
  run A); sign-off sets no bar on it, and how it differs from the clock
  report's 61.0 ps was not analysed.
* The post-route stage stopped at its count limit of 20 buffers, with the
  last one 25.3 ps after the mean; gated trees of more than 16 registers,
  such as the loop filter's ``slip_clk`` tree of 21, keep their leaves.
* The trials ran the post-route stage alone on run A's routed database, in
  a scratch folder, and were judged by the clock report and the stage's own
  timing only.
* Sign-off's DRC ran on its default sample of 94 of 468 windows in each run.
  Two more draws on run B's database (``signoff run signoff/datr.toml
  --only drc --seed 2``, and ``--seed 3``, in the working checkout) found no
  violation, as did four (``--seed`` 2 to 5) on record 019's database; how
  many distinct windows the draws cover together was not counted.
* The metal-only fix that the spares are for has not been tried (DR20).
