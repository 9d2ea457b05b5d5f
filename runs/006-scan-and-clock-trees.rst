006 Scan stitching and the first clock trees
============================================

The flow now runs past placement in two new stages. ``make stitch`` cuts the
scan chains on the globally placed database and writes
``4_2_stitch.odb`` and the chain list ``scan_chains.txt``. ``make place``
repairs and legalises the stitched database. ``make cts`` builds the three
functional trees, repairs setup and hold and writes ``5_cts.odb``, and
``make clock-report`` measures the trees. CI still stops at global
placement. All figures are at SS with placement parasitics and the clock
wires estimated on M5, so none of them is a sign-off figure.

Scan chains
-----------

Every scan flip-flop is listed by the domain that reaches its clock pin
through the clock gates (``clk_core``, then ``clk_cfg``, then ``clk_dec``),
and within a domain in columns 12 um wide, west to east, turning at every
column. The list is cut into 16 chains that differ by one flip-flop at most::

  scan_stitch: clk_core 5399 flops in 21 columns
  scan_stitch: clk_cfg 185 flops in 6 columns
  scan_stitch: clk_dec 305 flops in 7 columns
  scan_stitch: chain 14 lockup latch scan_lockup_0 from clk_core to clk_cfg after u_soft_store.buffer\[14\]\[6\]$_DFF_P_
  scan_stitch: chain 15 lockup latch scan_lockup_1 from clk_cfg to clk_dec after u_regs.cfg_wready$_SDFF_PN0_
  scan_stitch: 5889 flops in 16 chains of 368 to 369, 2 lockup latches, 0 synchronizer stages moved off a chain end

Each ``scan_in`` pin gets a buffer, and the tie cells on ``SI`` and on the
``scan_out`` port buffers are removed. The floorplan check passes on the
stitched database::

  check_floorplan: PASS scan_chains      16 of 16 chains, 368 to 369 flops (0.3% apart)

On ``4_place.odb`` the same check fails, although the chains are intact::

  check_floorplan: FAIL scan_chains      14 of 16 chains, 368 to 369 flops (0.3% apart) {scan_in[7]:open after 368 flops} {scan_in[14]:open after 350 flops}

Repair puts buffers on the ``QN`` nets that also carry a chain, for example
``wire4910`` on ``u_regs.write_data[1]``, whose net still drives the next
``SI`` directly. The check follows the first buffer that it meets on a net,
so it walks into the functional fanout. A trace from every ``SI`` back
through buffers and lockup latches on ``4_place.odb`` found the listed
predecessor for all 5,889 flip-flops and the last flip-flop of each chain
at its ``scan_out``. The check must prefer an ``SI`` or lockup ``D`` on a
net, and try every buffer, before it can judge a repaired database.

Clock trees
-----------

The macro clock pins are taken off before the tree is built. The tree is
built with BUFx12 and BUFx12f, a BUFx16f root and the clock wires on M5. The
``clk_cfg`` and ``clk_dec`` roots are then delayed at their muxes until
their mean register arrival is within 10 ps of ``clk_core``'s, because
``scan_clk`` drives all three trees in shift mode. ``clk_dec`` took 12
BUFx4f, which moved its mean from 241.8 ps (as measured in the trials
below) to 426.6 ps, against 425.8 ps for ``clk_core``. ``clk_cfg`` was
already later (444.5 ps) and took none. Each macro clock pin is then put on
a tree buffer of its own that arrives about 30 ps before the mean register
arrival. The flow SDC is read again with the tree built, and
setup and hold are repaired with the HB delay cells released.

The first run let several macros share one leaf buffer. The four sample
store macros all went on ``clkbuf_leaf_4_clk_core_int``, and the load and
wire took ``u_sample_store.u_ram0`` to 551 ps. The second run gives every
macro its own buffer and weighs the distance to it at 1 ps/um.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - first run
     - second run
   * - ``clk_core`` insertion
     - 550.9 ps
     - 488.1 ps
   * - ``clk_core`` skew, macros counted
     - 175.5 ps
     - 139.2 ps
   * - ``clk_core`` macro pins
     - 375.4 to 550.9 ps
     - 348.9 to 455.1 ps
   * - hold cells
     - 1,369 (142.0 um2, 2.45%)
     - 969 (98.9 um2, 1.72%)
   * - standard cells
     - 38,571
     - 38,171
   * - stage run time
     - 302 s
     - 309 s

The clock report on the second run::

  clock_report: FAIL func  clk_core  5408 sinks, insertion 488.1 ps, skew 139.2 ps, mean 423.1 ps, macros 348.9 to 455.1
  clock_report: FAIL func  clk_cfg    186 sinks, insertion 472.3 ps, skew 36.5 ps, mean 449.5 ps
  clock_report: FAIL func  clk_dec    307 sinks, insertion 464.4 ps, skew 69.3 ps, mean 436.1 ps, macros 395.1 to 451.0
  clock_report: FAIL shift scan_clk  5901 sinks, insertion 597.7 ps, skew 150.3 ps, mean 525.2 ps, macros 447.5 to 571.3
  clock_report: FAIL, 4 domains over the limits

The report was also run once with the limits moved, to see that it
turns on them. With ``SKEW_LIMIT=20 INSERTION_LIMIT=1000`` it failed every
domain (``clk_cfg`` on its 36.5 ps of skew) and make stopped. With
``SKEW_LIMIT=200 INSERTION_LIMIT=700`` every domain passed. On a missing
database it stops at once::

  clock_report: FAIL database: build/flow-cts/none.odb is missing

Every domain is over the specification's 350 ps insertion delay, and
``clk_core`` and ``scan_clk`` are over its 80 ps skew. A ``clk_core``
register that is clocked at 451 ps has this clock path (rise, late)::

  u_clk_core_mux.u_select/Y (AO22x2_ASAP7_75t_R)     87.53
  clkbuf_0_clk_core_int/Y (BUFx16f_ASAP7_75t_L)       60.17
  clkbuf_1_0_0_clk_core_int/Y (BUFx12_ASAP7_75t_L)    39.77
  delaybuf_35, 33, 34 (BUFx16f_ASAP7_75t_L)           88.10
  clkbuf_leaf_6_clk_core_int/Y (BUFx12f_ASAP7_75t_L)  26.10
  delaybuf_31_clk_core/Y (BUFx16f_ASAP7_75t_L)        25.39
  u_capture.u_state_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R) 36.57
  two levels below the gate                           85.33

The tree builder adds the ``delaybuf`` cells to match the gated subtrees,
about 110 ps on this path, and the mux and root take another 150 ps. The
builder's options that were tried on ``4_place.odb`` (measured before
repair, registers only) did not bring the insertion near 350 ps:

.. list-table::
   :header-rows: 1

   * - options beside the buffer list
     - ``clk_core`` registers (ps)
     - clock buffers
   * - sink clustering
     - 378.2 to 488.4
     - 811
   * - sink clustering, size 30, diameter 60 um
     - 379.7 to 479.5
     - 750
   * - no sink clustering, 60 um between buffers
     - 404.4 to 490.2
     - 931
   * - ``-no_insertion_delay``
     - 245.2 to 476.3
     - 716
   * - ``-delay_buffer_derate`` 0.5 or 0
     - 378.2 to 488.4 (unchanged)
     - 811
   * - macro (gate) clustering, size 10, diameter 40 um
     - 395.8 to 489.5
     - 789

Without the insertion delay of the gates the latest register still comes at
476 ps, so the delay cells set the earliest registers but not the latest.
The deepest gated subtrees set the insertion, and the next step is to place
the registers of each bank nearer their gate or to split the widest banks.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS
     - setup TNS
     - hold WNS (SS)
   * - ``clk_core``
     - +0.5 ps
     - 0
     - -10.0 ps
   * - ``clk_cfg``
     - -138.1 ps
     - -138.1 ps
     - -5.1 ps
   * - ``clk_dec``
     - -1,141.9 ps
     - -1,242.8 ps
     - +9.7 ps
   * - ``scan_clk``
     - +4,329.7 ps
     - 0
     - -10.0 ps

Hold was repaired with a 10 ps margin, and 33 endpoints still miss hold at
SS, most of them on ``SI`` inputs (for example
``u_capture.cap_wr_addr[5]`` to ``u_capture.word_index[4]/SI``, -10.0 ps).

The two worst setup paths run through the lockup latches. In the flow SDC
``scan_en`` is free, so the path from ``scan_lockup_0`` to
``u_regs.cmd_toggle[1]/SI`` is timed from ``clk_core`` to ``clk_cfg``, and the
path from ``scan_lockup_1`` to ``u_output.skid_data[0]/SI`` from ``clk_cfg`` to
the asynchronous ``clk_dec``. Neither path exists in func mode. Both need an
exception in the flow constraints with a written reason, such as a false
path from the functional clocks to the ``SI`` pins after a domain change.
The rest of the ``clk_dec`` TNS is ``dec_out_ready`` into the enables of
``u_output.u_data_gate`` (-51.0 ps) and ``u_output.u_count_gate``
(-46.7 ps). The input budget counts from the mean register arrival, and
those gates are clocked well before it, so the enable path loses the depth
of the tree below the gate.

The floorplan check on the first ``5_cts.odb`` found 4,394 supply pins off
their nets, all on cells that the stage had added::

  check_floorplan: FAIL supply_pins      4394 supply pins off their net clkbuf_4_9_0_clk_core_int_regs/VDD ...

The stage now runs ``global_connect`` before it writes, and a third run gave
the same figures as the second with every supply pin connected. On that
database the chain check misreads ten chains, for the reason given above,
because hold cells now sit on many ``SI`` nets. The trace from every ``SI``
(through buffers, hold cells and lockup latches) again found all 5,889
predecessors as listed.

Not checked
-----------

Hold at TT and FF, since the stage loads only the SS libraries. Routing,
extraction and the hold report by group. The lockup latch exceptions and the
two clock-gate enables. The scan shift simulation through the chain list.

Chain trace after repair
------------------------

The floorplan check first followed the first buffer that it met behind a
flip-flop's QN, which after repair can lead into the functional fanout, so it
reported only 2 chains on ``4_place.odb`` and 10 on ``5_cts.odb``. It now
searches every buffer branch and takes the first SI, lockup D or
``scan_out`` that it reaches::

  4_1_global_place  check_floorplan: FAIL scan_chains      not stitched: no scan_in reaches a scan_out   (CHAINS=1)
  4_2_stitch        check_floorplan: PASS scan_chains      16 of 16 chains, 368 to 369 flops (0.3% apart)
  4_place           check_floorplan: PASS scan_chains      16 of 16 chains, 368 to 369 flops (0.3% apart)
  5_cts             check_floorplan: PASS scan_chains      16 of 16 chains, 368 to 369 flops (0.3% apart)

``make ci-flow`` now also stitches the chains and checks them with
``CHAINS=1``, which adds about ten seconds to CI.
