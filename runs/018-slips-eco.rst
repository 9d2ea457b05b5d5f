018 Release 1.2: the SLIPS register as a functional ECO
=====================================================

Release 1.2 adds the read-only register ``SLIPS`` (0x2C) to the routed
release 1.1 database without a new run of the flow. The RTL, model, case and
bench changes are ``eco/slips.patch``. ``make eco-layout`` applies it to a
copy under ``build/eco/src``, synthesizes the copy with the frozen synthesis
script and runs the ECO stage (``eco/eco.tcl``) on ``build/datr/final.odb``;
fill and GDS follow with the frozen scripts. The figures below come from
``make eco-layout THREADS=8`` on record 016's base database, which record
017 showed to be the one that ``make`` rebuilds, with the ECO scripts of
commit ``fbd773f`` (attempt 4 below) unless the text says otherwise.

Cone comparison
---------------

No tool computes a functional patch, so ``eco/cones.py`` compares the fan-in
cone of every register, clock-gate enable, macro input and output port of the
new netlist with the routed base netlist, matched by register name. The flat
synthesis restructures unchanged logic, so a structural match is not
enough: the cones that differ in structure are simulated in both netlists
from the same 8,192 random values at their registers, ports and macro
outputs, and only those whose values differ are taken as changed. A changed
cone is copied gate by gate, except where a base net has the same simulated
function, which is then used as it stands.

::

  cones: 1475 endpoints differ in structure
  cones: 1455 of them agree over 8192 random vectors and keep their base logic, 20 changed
  cones: 8118 endpoints, 20 changed, 41 new, 0 gone
  cones: 321 cells to add (39 registers and clock gates), 153 base cells left dead, 20 pins reconnected

The 20 changed endpoints are the expected ones: the PASS_DONE event flops
(``u_ctrl.evt_level[2]``, ``u_ctrl.event_pending[2]``), the sequencer's
clock-gate enable (``pass_complete`` joined that bank), and the read data
and response flops ``u_regs.cfg_rdata[15:0]`` and ``cfg_rresp[1]``. The 39
new registers and gates are ``SLIPS`` (16), the two counts (16),
``slip_counted``, ``pass_complete``, ``group_last[10:8]`` and the two new
clock gates. Simulation only chooses what to copy. The proof is sign-off's
``equiv`` of the ECO netlist against the new synthesis.

Placement, scan and clocks
--------------------------

Each new cell is put at the middle of the placed cells it connects to, and
``detailed_placement`` legalises the new cells alone with every base cell
locked (largest move 19.1 um). The new flops are stitched between two
``clk_core`` neighbours of a chain where they add least wire; the chains now
hold 368 to 385 flip-flops (4.6% apart, within 5%), no chain ends on a
synchronizer's first stage, and no lockup latch was needed. Each new clock
pin joins the tree leaf net whose sinks of its kind lie nearest, never one
behind a balance or delay buffer::

  eco: clock of u_loop.u_filter.u_gate_slip_count.u_icg from clknet_leaf_10_clk_core_int, 13.8 um from its sinks
  eco: clock of u_ctrl.u_gate_slips.u_icg from clknet_leaf_9_clk_core_int, 20.7 um from its sinks
  eco: clock of u_loop.group_last\[10\]$_SDFF_PP0_ from clknet_3_7__leaf_u_loop.group_clk, 12.4 um from its sinks

Routing and repair
------------------

Slew and load are repaired on placement estimates before the first route
(45 buffers, on the new loads of the reset synchronizer's net above all).
The changed nets are routed incrementally, the layout is extracted, and
setup, slew and hold are repaired at SS, TT and FF on the extracted wires,
followed by another incremental route. A base cell may only be resized in
place; one that would then overlap a neighbour is set back.

Attempt 4:

.. list-table::
   :header-rows: 1

   * - round
     - worst setup (SS)
     - worst hold (SS / TT / FF)
     - repair
   * - 1, after the first route
     - -55.9 ps
     - +15.5 / +5.3 / -3.0 ps
     - 5 cells; one sized base cell overlapped and was set back
   * - 2 and 3
     - -52.4 and -52.6 ps (``u_ctrl.u_gate_sequencer`` enable)
     - +21.4 / +9.0 / +1.5 ps
     - none that keeps every base cell in place

::

  eco: timing still misses after 3 rounds
  eco: 373 cells added, 153 removed, 4 resized, 0 base cells moved, 582 nets rerouted

Frozen figures
--------------

``signoff run signoff/datr_eco.toml --only frozen``, start
``build/datr/final.odb``: ports, pins, pin order, outline, placement and
clock tree kept, with the 153 removed gates and the 39 new clock-tree sinks
under ``except`` (``signoff/datr_eco.frozen.toml``, written by
``eco/frozen.py`` from the stage's ``cones.json``).

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells_added
     - at most 490 (twice the patch's 245 synthesized cells)
     - 373
   * - cells_removed
     -
     - 153
   * - cells_resized
     -
     - 4
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 1,500
     - 27,269, missed

The stage changed the pins of 581 nets, but the incremental detailed route
re-laid most of the base wiring (1,374 markers after its first iteration,
cleared in later ones). The goal stays in ``signoff/pending``. Holding the
base wires as fixed special wiring while the changed nets are routed was
not attempted.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - change that followed
   * - 1
     - the counts took the detector's decision in its own cycle through
       their clock gate's enable: setup -236 ps at SS on the routed ECO
     - counts from the registered decision one stage later (PASS_DONE and
       ``SLIPS`` in cycle ``G + 25``)
   * - 2
     - repair sized base cells up, which then overlapped their neighbours;
       the incremental router stopped on a renamed repair cell (DRT-0297)
     - overlapping resizes set back, repair cells named after the last route
   * - 3
     - extraction inside the ECO session dropped the router's patches:
       14,983 minimum-area markers on M2 and 14 wires missing from the GDS,
       and 27,269 nets counted as rerouted; clock-pin slew 140 ps at TT on
       the 33 new flops behind the two new gates
     - each round extracted in a session of its own; a tree buffer below
       each new gate
   * - 4
     - routed clean, LVS, clocks, frozen, placement, grid, slack at TT and
       FF passed in the ``--record`` run (stopped before its end), 841 nets
       rerouted; but setup -52.6 ps at SS on ``u_ctrl.state[2]`` to the
       sequencer gate's enable, and ``equiv`` found ``u_ctrl.evt_level[2]``
       different from the new synthesis, so PASS_DONE was never raised on
       the final netlist (``gatesim`` failed every run). The random values
       of ``eco/cones.py`` had held the events gate's enable, a wide OR, at
       one in both netlists, so the changed enable was not copied
     - ``pass_complete`` moved to a bank of its own, so that the
       sequencer's gate enable keeps release 1.1's function
   * - 5
     - stopped after the cone comparison: taking every clock-gate enable
       that differs in structure as changed copied 30 unchanged enables,
       the sequencer's among them
     - a cone that reads a register that the base lacks is taken as
       changed, whatever the random values say (20 endpoints, 258 cells to
       copy, 118 base gates left dead)

Targets, base against ECO
-------------------------

Attempt 6 (``make eco-layout THREADS=8`` at commit ``76a50f2``) copied 258
cells with 40 registers and clock gates, left 118 base gates dead,
reconnected 20 pins and added 38 repair cells before the first route. The
chains hold 368 to 386 flip-flops (4.9% apart). On the extracted wires:

.. list-table::
   :header-rows: 1

   * - round
     - worst setup (SS / TT / FF)
     - worst hold (SS / TT / FF)
     - repair
   * - 1
     - +26.7 / +196.3 / +287.3 ps
     - +9.1 / +0.6 / -7.0 ps
     - 5 cells
   * - 2
     - +26.7 / +196.3 / +287.3 ps
     - +20.7 / +7.9 / -6.8 ps
     - no cell added

The setup miss of attempt 4 is gone, and the worst setup slack at SS equals
the base's (+26.7 ps in this stage's timing). Hold at FF still misses by
6.8 ps after the second round, whose hold repair added no cell. The run was
in its third round when this record was written, so attempt 6 has no
sign-off run, no own scripts and no frozen figures yet; a base-against-ECO
table of every target needs them.

Pictures
--------

``runs/018-final-layout.png`` is the ECO database with fill hidden and the
standard cells coloured by unit; ``runs/018-eco-cells-marked.png`` marks the
copied gates and repair cells (``eco_*``) on it (``make layout-image
BUILD=build/eco MARK='eco_*'``).

.. image:: 018-eco-cells-marked.png

Not run or not met
------------------

* Attempt 4's database misses setup at SS and is functionally wrong (see
  the attempts); its record run was stopped and not committed.
* Attempt 6 misses hold at FF by 6.8 ps in the stage's own timing; its
  sign-off run, own scripts, frozen figures and views were not run.
* The four-state bench on attempt 4's netlist (``make xcheck-netlist``)
  read ``EVENTS`` as soon as the pass ended and missed the later PASS_DONE;
  the four-state bench of the patch does not yet wait for it.
* ``make signoff`` was not run from a clean checkout for release 1.2, and
  no ``--record`` or ``--release`` run of the ECO configuration is
  committed, so ``runs/signoff.csv`` has no row for it yet.
* Coverage (99.8% of lines, 99.5% of branches) and mutants (29 of 30 and
  16 of 20 caught) of the patched design were run on attempt 6's RTL
  (``signoff run signoff/datr_eco.toml --only coverage,mutants``), and its
  bench passed all 12 runs.
