Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case.
A second reading of the plan and the requirements gave the cases S1 to S6.
Every row below was fixed in the plan or the specification, and names the
bench run (``test=NAME`` of the top-level testbench) or the flow run that
covers it. A row whose test is missing or failing is listed as a miss in the
README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A full pass spans 41,478 tap positions against 41,472 samples, so the
       fetch waits for word -1 or reads unwritten words and an unknown value
       spreads through the loop. A late, missing or early end marker
       overwrites or mixes sectors.
     - serious
     - Capture counts against the length copied at arming and never writes
       past its window. A start marker restarts at word 0. Taps outside the
       captured samples read as zero in the RTL and the model.
     - ``test=markers``, every pass compared with the model,
       four-state simulation (``make xcheck``)
   * - DR2
     - Back-pressure on the output lets bubbles into the loop, so the loop
       delay and the outputs depend on the phase of ``clk_dec``.
     - serious
     - The loop pipeline advances as one unit under a registered stall
       decided a cycle ahead.
     - ``test=stalls``
   * - DR3
     - A reset of one side of the ``clk_core``/``clk_cfg`` command path
       fires stale commands, and a START written during a ``clk_core``
       reset is lost with an OKAY response.
     - serious
     - Each detector loads its copy during either reset and one cycle
       after. A command write during a ``clk_core`` reset gets SLVERR.
     - ``test=resets``, ``test=reset_sweep``, ``test=abort``
   * - DR4
     - A bank gated by a handshake gets no clock during reset, so outputs
       such as ``dec_out_valid`` stay high or unknown.
     - serious
     - Every clock gate's functional enable includes its domain's reset.
     - ``test=resets``, four-state simulation (``make xcheck``)
   * - DR5
     - Resetting the output FIFO on a ``clk_core`` reset drops a presented
       beat and cuts the frame short, so the decoder misframes every later
       pass.
     - serious
     - The ``clk_dec`` side is reset only by ``rst_dec_n``, holds a
       presented beat, and completes an aborted frame with zero beats.
     - ``test=abort``
   * - DR6
     - Scan clock muxes at three edges give over 350 ps of insertion in
       shift mode.
     - serious
     - The clock pins and their muxes stand together at the middle of the
       north edge (``clk_dec`` at the south), and the functional trees are
       balanced to one insertion.
     - ``make clock-report`` on the final layout (run record 016):
       ``scan_clk`` insertion 340.6 ps and skew 67.3 ps in shift mode at SS,
       the worst corner
   * - DR7
     - Early macro clock taps push skew over 80 ps, and hold at the macro
       inputs fails at FF.
     - serious
     - Macro clock pins count in the skew figure, with a lead of about
       30 ps, and two hold cells per live macro input are budgeted.
     - ``make clock-report`` and ``make hold-report`` on the final layout
       (run record 016): ``clk_core`` skew 67.3 ps at SS with the macro pins
       counted (lead about 20 ps), and hold met at every SRAM pin at FF
       (worst 8.3 ps)
   * - DR8
     - A centred macro row leaves 15 um bands, too small for an upright
       64x64 macro.
     - serious
     - The macro row is flush with the south edge, with one band above it.
     - floorplan check in CI
   * - DR9
     - At P = 5 the last group has a lane beyond the sector.
     - minor
     - Lanes beyond the sector length are masked in the output and the
       error sum.
     - ``test=stalls`` (lengths 2,003 and 1,501), ``test=workload`` at P = 5
   * - DR10
     - FREEZE with START runs a pass on the previous sector's soft set.
     - minor
     - The soft-set flag is cleared by FREEZE, RELEASE, every reset and the
       first beat of a load.
     - ``test=commands``
   * - DR11
     - The band height depends on the synthesized area.
     - minor
     - The outline is sized from the synthesized area plus the expected
       growth when the band cannot hold its logic.
     - floorplan check and the first placement record
   * - DR12
     - ``clk_cfg`` matched to ``clk_core`` at SS drifts early at FF.
     - minor
     - ``clk_cfg`` is rooted with ``clk_core``, and the remaining padding is
       budgeted.
     - ``make hold-report`` (run record 016): the ``clk_cfg`` to
       ``clk_core`` paths hold by 1.3 ps at FF, with 40 hold cells

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The soft-set flag survives a pass, so a second START runs on stale
       decisions and can deadlock with a decoder that offers its next load
       first.
     - serious
     - Starting a pass clears the soft-set flag, so every pass waits for a
       new complete load.
     - ``test=commands``
   * - S2
     - A ``clk_core`` reset clears the output FIFO's write pointer while the
       read pointer survives, so the next frame starts with stale beats.
     - serious
     - The output FIFO's pointers are reset only by ``rst_dec_n``. After an
       aborted frame the read pointer is set to the write pointer, and a new
       pass waits for the frame to end.
     - ``test=abort``
   * - S3
     - FREEZE or RELEASE can act on a different sector from the one that was
       decoded.
     - serious
     - Every start marker is numbered, the held sector's number is in
       STATUS, and FREEZE and RELEASE carry the number and are rejected on a
       mismatch.
     - ``test=commands``
   * - S4
     - With any frequency offset the end marker misses the exact count, so
       the sector is lost or its tail is not stored.
     - serious
     - The end marker is accepted within about 0.75% of the nominal count,
       and the captured count bounds the zero taps.
     - ``test=stalls`` (offset and slip cases), ``test=markers``
   * - S5
     - A soft load taken before FREEZE is discarded by FREEZE, and the retry
       hangs.
     - serious
     - Loads are taken only in FROZEN, so a load offered earlier waits.
       A load cut by RELEASE or a ``clk_core`` reset is drained to its last
       mark.
     - ``test=commands``
   * - S6
     - An event that happens during a ``clk_cfg`` reset is never reported.
     - serious
     - Events cross as levels held until acknowledged, and the register
       file's copies are cleared by its reset.
     - ``test=commands``, ``test=reset_sweep``

Review of release 1.2
---------------------

The ECO of release 1.2 (the ``SLIPS`` register) and the repeatable rebuild of
its start database were reviewed the same way before the work began. From
release 2.0 the change is part of the RTL and ``make signoff`` builds no ECO,
so the ECO runs named below are those of release 1.2, which is rebuilt from
its own commit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR13
     - Only group 7,372 of a full pass at P = 5 slips. Its slip is decided in
       cycle 7,396, after the last beat (7,395), so a copy made with
       ``PASS_CYCLES`` reads one short. A ``rst_dec_n`` abort in the cycle
       of the last beat could still trigger a copy made when the last group
       leaves the detector.
     - serious
     - ``SLIPS`` is written, and PASS_DONE raised, only for a complete pass,
       in the cycle after the counts take the last group's registered
       decision (cycle ``G + 25``, 7,398 for a full pass against 7,395 in
       release 1.1).
     - ``test=abort`` (``lastslip`` case and the ABORT sweep),
       ``test=reset_sweep`` (``rst_dec_n`` sweep), ``test=resets``
   * - DR14
     - Sorting an unordered walk to make the build repeat across hosts
       changes the stage outputs on the first host too, so release 1.1's
       final.def is no longer rebuilt.
     - serious
     - The only unordered walk found (the clock-mux cells, sorted by handle)
       now follows an order set in the settings that equals release 1.1's,
       so no stage output changes and no release 1.1.1 is needed.
     - Run record 017: stage fingerprints on this host before and after,
       and the other host's reproduced
   * - DR15
     - After a pass, ``rst_cfg_n`` alone leaves ``PASS_CYCLES`` at its
       value, while the interface said that it clears every register.
     - minor
     - The ``rst_cfg_n`` row names the registers held in ``clk_core``;
       ``SLIPS`` follows ``PASS_CYCLES``.
     - ``test=resets`` (``rst_cfg_n`` alone around an update)
   * - DR16
     - The record check cannot run without a row for the configuration, so
       the first plain run of the ECO configuration fails.
     - minor
     - A ``--record`` run of the ECO configuration is committed before
       plain and release runs, and made again whenever the ECO database
       changes (attempts 6 and 7 of run record 018).
     - The ``datr_eco`` rows of ``runs/signoff.csv``; the plain run inside
       release 1.2's ``make signoff`` then passes ``record`` (run record 018)
   * - DR17
     - The frozen tree cannot gain room, so a request for room against the
       skew spread between hosts has no figure to judge.
     - minor
     - At SS each domain's skew and insertion on the ECO database stays
       within 3 ps of the base database's.
     - ``make eco-clock-compare``, the last step of release 1.2's
       ``make signoff``, on the clock reports of both databases (run record
       018: attempt 6 missed by 1.0 ps on clk_cfg, attempt 7 stays within
       1.1 ps)

Review of release 2.0
---------------------

The plan of release 2.0 (the RTL with ``SLIPS``, a full run of the flow on the
kept floorplan, and spare cells for later metal-only fixes) was reviewed the
same way. Each fix is in the plan. The runs named in the last column were
made on release 2.0's database of run record 019 in the working checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR18
     - With no cluster in the macro pin channels, the read-word registers and
       the 224 to 252 hold cells of each macro in a channel lie 48 to 97 um
       from a spare. The spare report fails on its first run, and a later fix
       at a macro input finds no delay cell nearby. Only about 35 clusters
       fit outside the channels.
     - serious
     - A column of clusters runs along each pin channel at the grid pitch,
       about four in each 256x256 channel and one between the FIFOs, about
       49 in all, each with two HB1xp67.
     - The spare report's distance figures on the placed and the final
       database (record 019: nearest spare of each kind within 22.4 um on
       both, limit 25 um)
   * - DR19
     - The tree stage swaps every ICG to the clock flavour, so a spare ICGx1
       in the regular flavour is resized and fails the spare report. Set
       dont_touch, it stops the swap (ODB-0368), and the stitcher and the tree
       builder stop on a dont_touch flip-flop or gate (ODB-0370). Left in the
       regular flavour, it is about 17 ps slower at SS against 8.3 ps of room
       on ``scan_clk`` insertion and 11.6 ps on ``clk_core`` skew.
     - serious
     - The spare clock gate is drawn in the clock flavour, and only the
       spare logic gates are dont_touch. The spare report judges a bank by
       its place and its tied D and enable, not by its clock or scan pins.
     - ``make clock-report`` with the spare banks as sinks (skew and
       insertion per domain in both modes), and the spare report on the
       final database (record 019: both pass, skew and insertion within
       limits with 46, 4 and 1 banks as sinks)
   * - DR20
     - With synchronous reset and the reset in every bank's enable, a
       two-bit register takes five of a cluster's ten logic gates, so a fix
       of 4 bits and 20 gates needs 30 gates from three or four clusters,
       most of them 36 to 48 um away rather than within 25 um.
     - minor
     - Two AND2x2 and one OR2x2 are added to each cluster. A cluster is
       stated as a two-bit register with reset and about five gates, and a
       fix of 4 bits and 20 gates as three or four clusters within about
       40 um.
     - The metal-only fix that follows release 2.0, built from spares alone.
       Open, with nothing to run yet
   * - DR21
     - The chains were stated at 368 to 369 flip-flops, but 5,926 chain
       flip-flops and about 98 spare flip-flops give about 376 to 377 per
       chain, and ``clk_core`` gains about 80 sinks.
     - minor
     - Chain length and the sinks added to each domain are stated from the
       counts.
     - The floorplan check's chain figures on the placed and the final
       database, and ``make scan-shift`` on the final netlist (record 019:
       16 chains of 376 to 377, every chain shifts)
   * - DR22
     - The kit has no NOR2xp5, so the spare insertion stops at its first
       cluster, where the master lookup finds nothing.
     - minor
     - The cluster takes NOR2xp33.
     - CI's flow through placement and stitching (``make ci-flow``), which
       inserts all 51 clusters

Five more faults came up while the flow of release 2.0 was run. They are
listed here with the plan's findings, and the plan's text is kept where it
differs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR23
     - With the spare gate's ``ENA`` tied low, the timer stops the clock at
       the gate in every mode, whatever ``SE`` is. The spare flip-flops are
       then unclocked in shift mode too, and sign-off's early run on the
       stitched database found 60 scan links behind them timed in no mode.
       No stage would repair their hold.
     - serious
     - ``ENA`` is held on ``scan_en``, the net of ``SE``. The gate passes
       ``CLK & scan_en`` exactly as with ``ENA`` tied low, and a metal-only
       fix moves ``ENA`` to the new enable. The spare report judges that
       ``ENA`` shares the net of ``SE``.
     - Sign-off's early run on the placed database in CI (``constrained``
       passes), and ``make spare-report-faults`` (an enable moved off
       ``scan_en`` is caught)
   * - DR24
     - Built as sinks of the tree builder, the 51 banks drew the trees out
       to the band and the channels, and the mean ``clk_core`` arrival at
       SS went from 288 to 330 ps at the tree stage.
     - serious
     - The tree stage takes the spare gates' clock pins off before it builds
       the trees and hangs each gate on the tree output that brings its
       flip-flops nearest the domain's mean, with balance buffers where they
       still come more than 10 ps early.
     - ``make clock-report`` on the final database (record 019: clk_core
       mean 284.3 ps and insertion 320.0 ps at SS)
   * - DR25
     - Stitched where they lie, 60 spare flip-flops drove the scan input of
       a functional flip-flop. With ``scan_en`` low that input is never
       taken, but the spare, which the synthesized netlist lacks, stood in
       the functional flip-flop's next state, and sign-off's ``equiv`` left
       those 60 spares undecided.
     - serious
     - Each chain takes its spare flip-flops at its end, after its
       functional ones, so no functional flip-flop reads a spare. Two
       chains change domain once more and take a lockup latch each (four in
       all).
     - Sign-off's ``equiv`` and ``structure`` on the final database, and
       ``make scan-shift`` (record 019: all pass; the second run, with the
       spares where they lie, failed ``equiv`` on 60 of them)
   * - DR26
     - ``optimize_mirroring`` in the tree stage's repair step mirrored one
       cell more in the first clean-checkout run than in record 019, from
       the same legalised placement, so every later stage and the final
       database differ, and a figure that record 019 met with 0.4 ps to
       spare (``scan_clk`` insertion) was missed by 1.4 ps.
     - serious
     - A rebuild is not taken to repeat bit for bit: the release is the
       database of the clean-checkout run that passed, and the thin figure
       gets room (DR27). The command's order of nets, by their addresses in
       memory, is the tool's, and the flow does not work round it.
     - Run record 020 (runs A and B: the same tree stage, 13,366 cells
       mirrored, against 13,365 in record 019)
   * - DR27
     - The tree builder gives a gated tree of 11 to 13 registers a root
       buffer and a level of leaf buffers, and the post-route stage took
       out only the builder's delay buffers, so two such trees of the
       control unit held ``clk_core``'s latest registers, 35 to 37 ps after
       its mean, and ``scan_clk`` insertion reached 351.4 ps at SS.
     - serious
     - The post-route stage also takes out the leaf buffers of a late gated
       tree of at most 16 registers, so that its root drives them.
     - ``make clock-report`` on run B's final database (run record 020)
   * - DR28
     - The shift-mode SDC held ``scan_en`` at 1 on its port, and OpenSTA
       passes no clock edge through an ICG whose ``SE`` or ``ENA`` is held
       at 1. Only the own hold, clock and timing reports moved the constant
       in their session, so sign-off's shift mode, the views stage and the
       resolved hand-off file timed hold at 259 cell pins at SS against
       7,716 in func mode, without a warning.
     - serious
     - The shift SDC holds ``scan_en`` at 1 on each of its loads but the
       clock gates' ``SE`` and ``ENA`` pins, found by query, and the port
       carries the scan budget to those gate pins. The reports read the file
       as sign-off does.
     - The views check of each resolved SDC counts the timed hold endpoints
       against func mode (run record 021: it failed with the earlier file,
       259 against 7,716, and passes with this one)
   * - DR29
     - With ``scan_en`` timed in shift mode, sign-off's ``electrical``
       found the port meeting the 16 scan-out gates without a buffer (the
       stitch stage hangs them on the port's own net), and a rebuild on
       another machine ended the post-route stage with 36 to 47 pins over
       the 320 ps slew limit on a placement buffer's 91-load net, which the
       final route had lengthened after the stage's repair.
     - serious
     - A last repair stage on the routed database moves those gates behind
       the port buffer, repairs slew, repairs hold to the 16 ps margin
       again, routes every net anew and stops if a slew, capacitance or
       hold violation is left.
     - Sign-off's ``electrical`` on the final database (run record 021)
