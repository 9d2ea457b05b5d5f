013 Tests for the surviving mutants
===================================

The bench left eleven survivors over the two mutant draws of the frozen RTL,
six of the default draw and five of ``--seed 2``, plus one older entry of the
testbench guide that the draw no longer picks. Each was applied by hand
to a copy of the RTL and run through the twelve bench runs before any change,
and all survived there too. They fall into three groups.

One changes the pass length. With the fill-count compare of ``datr_fetch``
stuck at 1, the window is ready a cycle early and ``PASS_CYCLES`` drops by
one, which the old window of allowed counts accepted. The specification now
gives the exact length ("Pass length": ``G + 22`` at P = 5, or ``G + 23`` when
the last group closes one beat and opens another), and every pass with the
decoder always ready compares ``PASS_CYCLES`` with it. The ``markers`` run
repeats each random sector with the decoder always ready, so the rule is
checked at lengths of 1, 3, 64, 66 and two random ones, besides 37, 60, 997,
1,501, 2,003 and 36,864.

Seven change only internal behaviour: clock power after a pass, a clock
gate in reset, macro reads before the first pass (two mutants), the cycle of
the next soft read, an early ``soft_ready`` and the first discard cycle after
a reset. The
specification now states each rule, and checkers bound into the RTL watch
them. A first attempt bound the checkers from ``datr_tb`` itself, and the
sign-off refused it::

  FAIL  design       13 of 14 items passed, 38 s
          fail bench/inside: 12 places where the bench reaches inside the design: tb/datr_checks.svh:222 bind datr_loop, ...

The checkers therefore live in ``tb/datr_checks.sv``, outside the sign-off's
bench, and ``make unit-checks`` runs the bench with them. Even where they are
bound, the sign-off's mutant runs could not use them, because they simulate a
netlist that Yosys flattens from the mutated RTL without internal names. So
these seven stay in the sign-off's count.

Three cannot be told apart from the RTL by any input that the other units
produce. ``make mutant-proofs`` proves them equivalent by k-induction, with
the inputs held to the rules of "Rules between units" that ``make
unit-checks`` watches. Two controls that differ must give a counterexample in
the same miters, and do.

What was run
------------

::

  signoff run signoff/datr.toml --only design,bench,mutants --out build/mut-h-base/default -j 4    (before)
  signoff run signoff/datr.toml --only design,bench,mutants --seed 2 --out build/mut-h-base/seed2 -j 4
  signoff run signoff/datr.toml --only design,bench,mutants --out build/mut-h/default -j 4         (after)
  signoff run signoff/datr.toml --only design,bench,mutants --seed 2 --out build/mut-h/seed2 -j 4
  signoff run signoff/datr.toml --only design,bench,coverage,gatesim --out build/mut-h/bench -j 4
  scripts/unit_checks.sh [--rtl <hand-mutated copy>]
  scripts/mutant_proofs.py
  scripts/mutant_proofs.py --only fetch_fill_done --claim fetch_fill_done=equivalent

Gatesim took the synthesized netlist and the netlist of the existing
``build/datr/final.odb``, which was not rebuilt.

Results
-------

After the change::

  PASS  design       14 of 14 items passed, 35 s
  PASS  bench        18 of 18 items passed, 289 s
  PASS  mutants      2 of 2 items passed, 451 s
          note: survivor 5 (all): rtl/datr_fetch.sv:91: '!core_rst_n || pass_start' stuck at 0 as the condition of 'if (!core_rst_n || pass_start) begin', in the logic of u_fetch.line_valid
          note: survivor 90 (control): rtl/datr_interp_lane.sv:98: '~core_rst_n' stuck at 0, in the logic of u_interp.g_lane[4].u_lane.u_gate_lane.enable
          note: survivor 93 (control): rtl/datr_soft_store.sv:238: the value after 'if (!core_rst_n) begin' inverted, in the logic of u_soft_store.neither_held
          note: survivor 96 (control): rtl/datr_soft_store.sv:502: u_soft_store.active stuck at 1
          note: survivor 98 (control): rtl/datr_loop.sv:60: u_loop.active_next stuck at 1

  --seed 2:
  PASS  mutants      2 of 2 items passed, 505 s
          note: survivor 9 (all): rtl/datr_sample_store.sv:58: '~cap_wr_en' stuck at 1, in the logic of u_sample_store.read_hit
          note: survivor 22 (all): rtl/datr_fetch.sv:127: bit 1 of 'fill_count + 2'(fill_shift)' inverted, in the logic of u_fetch.fill_count (Yosys's $add, pin Y, bit 1 of 2)
          note: survivor 94 (control): rtl/datr_soft_store.sv:522: bit 0 of a constant inverted in 'rows_next == 5'd1', in the logic of u_soft_store.soft_ready
          note: survivor 102 (control): rtl/datr_soft_store.sv:502: u_soft_store.active inverted
          note: survivor 106 (control): rtl/datr_soft_store.sv:483: u_soft_store.land_high stuck at 0 in 'land_low | land_high', in the logic of u_soft_store.append_taken

  PASS  coverage     3 of 3 items passed, 684 s
  PASS  gatesim      24 of 24 items passed, 750 s
  figures: bench_lanes=5 bench_pass_cycles=7395

Survivor 106 of the default draw (the fill-count compare) is now caught, first
by ``test=axi``.

.. list-table::
   :header-rows: 1

   * - draw
     - before, all modules
     - before, control
     - after, all modules
     - after, control
   * - default
     - 29 of 30
     - 15 of 20
     - 29 of 30
     - 16 of 20
   * - ``--seed 2``
     - 28 of 30
     - 17 of 20
     - 28 of 30
     - 17 of 20

On the default draw one more mutant was proved equivalent and one set aside
by the sign-off, before and after. On ``--seed 2`` one was proved equivalent
and two of the control draw were set aside.

``make unit-checks`` passes all twelve runs on the RTL, with 16 checker
reports in each. On the hand-mutated copies it fails as follows.

.. list-table::
   :header-rows: 1

   * - copy
     - runs failed
     - first failing check
   * - 90, lane 4 gate without the reset term
     - 12 of 12
     - gate interpolator lane closed while its reset is asserted
   * - 93, ``neither_held`` reset to 1
     - 12 of 12
     - discard level raised within two cycles of FROZEN, PASS or a reset
   * - 96, read-side ``active`` stuck at 1
     - 12 of 12
     - macro read before the first pass after a ``clk_core`` reset
   * - 98, ``active_next`` stuck at 1
     - 12 of 12
     - loop active with no group to issue and none in flight
   * - 94, ``rows_next == 0`` in ``soft_ready``
     - 12 of 12
     - ``soft_ready`` is high with no group shown
   * - 102, ``active`` inverted
     - 12 of 12
     - macro read before the first pass after a ``clk_core`` reset
   * - 106 (``--seed 2``), ``land_high`` stuck at 0
     - 11 of 12
     - no macro read in the cycle after the staged word landed
   * - ``group_last`` clear stuck at 0 (older draw)
     - 3 of 12
     - group flags set while the loop is idle
   * - 5, 9 and 22
     - 0 of 12
     - none, as for an equivalent mutant

The proofs::

  mutant-proofs: fetch_line_valid: equivalent after 179 s, as expected
  mutant-proofs: fetch_fill_count: equivalent after 452 s, as expected
  mutant-proofs: sample_store_priority: equivalent after 13 s, as expected
  mutant-proofs: fetch_fill_done: different after 9 s, as expected
  mutant-proofs: sample_store_priority_free: different after 13 s, as expected
  mutant-proofs: 5 of 5 as expected
  mutant-proofs: PASS

Claimed equivalent, the control fails the script::

  mutant-proofs: fetch_fill_done: different after 13 s, NOT as expected
  mutant-proofs: FAIL

What still survives
-------------------

The ten survivors listed above stay in the sign-off's count. Seven of them are
killed only by ``make unit-checks``, which the sign-off does not run, and
three are equivalent. Survivor 93 of the default draw is the only one that
might reach a port. After a ``clk_core`` reset in the middle of a soft load,
its discard starts one ``clk_core`` cycle early, and by the synchronizer
timing that could move ``dec_soft_ready`` by one ``clk_dec`` cycle for some
phases of ``clk_dec``. In the ``resets``, ``reset_min`` and ``reset_sweep``
runs, every edge of ``dec_soft_ready`` came at the same time on the RTL and
on the mutated copy. The interface leaves that timing free, so no port test
was written for it. The bars (26 of 30 and 14 of 20) hold on both draws.

Not run or not checked
----------------------

* Neither ``make unit-checks`` nor ``make mutant-proofs`` is in CI. The first
  takes about four minutes, most of it compiling, and the second about
  eleven.
* The proofs assume the rules of "Rules between units" and do not prove them.
  The rules rest on the twelve bench runs that ``make unit-checks`` watches,
  in which the shortest gap from an idle loop to a pass start was 24 cycles
  against the six that the proofs need.
* The unit checks cover the clock gates of ``datr_loop``, ``datr_fetch`` and
  ``datr_interp_lane`` only, not every gate of the design.
* ``make workload-netlist`` was not run again with the exact ``PASS_CYCLES``
  check. The changed bench was compiled in Icarus through the same rewrite
  and ran ``+test=workload`` on the RTL, with ``PASS_CYCLES 7395 is exactly
  7395``, and gatesim ran all twelve runs on both netlists.
* Mutants were run on the default draw and ``--seed 2`` only.
