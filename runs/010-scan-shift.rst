010 Scan shift simulation of the netlist
========================================

``make scan-shift`` writes the netlist of a database with OpenROAD (no power
pins) and simulates it in Icarus with the kit's cell models, the project's
macro models and ``tb/scan_shift_tb.sv``. By default it takes
``build/datr/final.odb`` and the ``scan_chains.txt`` beside it, and you can
point it at another stage with ``ODB=``. It runs outside CI.

Before the simulation, ``scripts/scan_shift.py`` follows every ``scan_out``
back to its ``scan_in`` through buffers, delay cells, lockup latches and
flip-flops. The chain must hold exactly the flip-flops of the chain list in
the same order, with one lockup latch per change of domain. The inversions
are counted on the way (one per SDFHx1, whose only output is ``QN``, and one
per inverter), and the bench takes each chain's length and polarity from
that trace.

The bench holds ``scan_mode`` and ``scan_en`` high, keeps the functional
clocks running and leaves every functional input unknown. It shifts 802
random bits (twice the longest chain plus 64) into every chain at 10 ns and
compares every bit that leaves a chain once the chain has been flushed,
which is 435 bits per chain (434 for the chain of 369). An unknown bit counts
as a miss. The resets are held asserted for the first 401 cycles and released
for the rest. Every register uses a synchronous reset and ``SE`` selects
``SI`` over ``D``, so a reset must not disturb the shift, and the run shows
that it does not.

The kit ships RVT models only, so the LVT and SLVT cells of the netlist are
simulated with the RVT model of the same cell, which has the same function.

Run on the clock-tree database
------------------------------

The run used a copy of ``5_cts.odb`` and its chain list, since no final
database exists yet::

  make scan-shift ODB=<copy of 5_cts.odb>

  scan_shift: 5889 flops in 16 chains of 368 to 369, as listed in .../scan_chains.txt
  scan_shift: chain 14 traced: 368 flops, 1 lockup latches, 70 buffers and delay cells, 368 inversions
  scan_shift: chain 15 traced: 369 flops, 1 lockup latches, 32 buffers and delay cells, 369 inversions
  scan_shift: 12 instances share their name with a net and are renamed in the simulated copy, for example clk_dec_balance_0
  [8021.0 ns] scan_shift: chain 14: 368 flops, 1 lockup latches, 368 inversions, 435 bits checked, PASS
  [8021.0 ns] scan_shift: chain 15: 369 flops, 1 lockup latches, 369 inversions, 434 bits checked, PASS
  SCAN SHIFT PASS
  scan_shift: simulation took 155.5 s
  scan_shift: PASS, 16 chains of 368 to 369 flops

All 16 chains pass, including the two that change domain through a lockup
latch. No inverter sits on any chain, so every chain inverts once per
flip-flop. Between 8 (chain 0) and 121 (chain 2) buffers and delay cells
sit on a chain, counting its two port buffers.

Lost bits with the kit's flip-flop model
----------------------------------------

The same simulated netlist, compiled by hand with the kit's own SDFHx1
model, failed on one chain::

  [8021.0 ns] SCAN SHIFT FAIL chain 11: 368 flops, 0 lockup latches, 368 inversions, 435 bits checked, 231 wrong, 0 unknown, first at cycle 369
  [8021.0 ns] scan_shift: chain 11: output matches a shift of 358 cycles

The model switches ``QN`` in zero time, and the clock tree is modelled with
zero delay, so a flip-flop whose clock passes more cells than its
neighbour's can sample the neighbour's new value in the same time step.
Chain 11 lost 10 bits that way. Its flip-flops sit between 7 and 14 cells
behind the clock mux, against 8 to 10 for chain 0. This is an artefact of
the simulation and says nothing about hold, which the timing sign-off
checks.

``tb/cells/SDFHx1_delayed.v`` wraps the kit's model and delays ``QN`` by
10 ps, so that every flip-flop samples before any output moves. The script
uses it for every flavour of SDFHx1. The lockup latch and the clock gate keep
the kit's models.

.. list-table::
   :header-rows: 1

   * - SDFHx1 model
     - chains passed
     - chain 11
   * - kit model
     - 15 of 16
     - 10 bits lost (shift of 358 cycles)
   * - kit model with 10 ps on ``QN``
     - 16 of 16
     - 435 bits correct

Broken netlists
---------------

``BREAK=swap`` and ``BREAK=cut`` break chain 5 in the simulated copy only,
after the trace, so that the bench alone must find the fault. Both runs
failed with exit status 2 from make::

  make scan-shift ODB=<copy of 5_cts.odb> BREAK=swap

  scan_shift: breaking chain 5: SI of u_fetch.window_current[89]$_DFF_P_ and u_fetch.window_next[157]$_DFF_P_ swapped
  [8021.0 ns] SCAN SHIFT FAIL chain  5: 368 flops, 0 lockup latches, 368 inversions, 435 bits checked, 211 wrong, 0 unknown, first at cycle 370
  [8021.0 ns] scan_shift: chain  5: output matches a shift of 218 cycles
  scan_shift: FAIL

  make scan-shift ODB=<copy of 5_cts.odb> BREAK=cut

  scan_shift: breaking chain 5: SI of u_fetch.g_slot[0].word[145]$_DFF_P_ cut
  [8021.0 ns] SCAN SHIFT FAIL chain  5: 368 flops, 0 lockup latches, 368 inversions, 435 bits checked, 0 wrong, 435 unknown, first at cycle 368
  [8021.0 ns] scan_shift: chain  5: no shift of the pattern matches the output
  scan_shift: FAIL

The swap joins positions 0 to 99 to positions 250 to 367, which is the
218-cycle shift that the bench reports. The other 15 chains passed in both
runs. A missing database, a chain list without chains 14 and 15, and bench
chain files that were short, unparsable or absent were also tried, and so
was a time limit of 30 s. Each stopped the run with a failure.

Four-state simulation of the netlist
------------------------------------

``make xcheck-netlist`` runs ``tb/xcheck_tb.sv`` unchanged on the same
netlist and models. It takes about 20 s, of which about 10 s is
simulation. It fails::

  [16.000 ns] resets released, control outputs checked from 0 clk_core cycles after the release on
  [16.050 ns] XCHECK FAIL unknown output: scan_out
  XCHECK FAIL: stopped after 10 problems
  scan_shift: FAIL

In the RTL ``scan_out`` is tied low. In the netlist each ``scan_out`` is the
``QN`` of the last flip-flop of its chain, and 12 of the 16 chains end in a
register that synthesis mapped without a reset (``$_DFF_P_``). A probe in a
scratch copy of the bench showed ``scan_out[1]``, ``[2]`` and ``[10]``
unknown just after the release and ``[1]``, ``[2]`` and ``[12]`` at the end
of the run. The same scratch copy, with ``scan_out`` taken out of the check,
passed on the netlist, including the comparison of the five output beats with
the expected frame.

Either the stitch must end every chain in a register with a reset, or
``scan_out`` must be gated with ``scan_en`` at its port buffer, which also
matches the RTL in functional mode. The trace already accepts an AND2 whose
other input is ``scan_en``.

Not checked
-----------

* No final database exists yet, so the runs used the clock-tree stage. The
  clock-tree stage is still changing.
* The simulation has no delays, so it checks connectivity, order, polarity
  and the clock paths in shift mode, and never timing.
* Capture cycles (``scan_en`` low with ``scan_mode`` high) were not
  simulated.
* The clock-tree stage names 12 balance buffers after their own input nets
  (``clk_dec_balance_0`` to ``_11``). Verilog does not allow that, and Icarus
  rejects the written netlist, so the script renames them in its copy. The
  netlist that is handed over must not carry the clash.
