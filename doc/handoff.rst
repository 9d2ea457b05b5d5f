Hand-off views
==============

The block is handed to chip integration as a set of views of the final
routed database, ``build/datr/final.odb``. ``make views`` writes them into
``build/datr/views/`` and checks each one as soon as it is written. It
depends on the routing stages (``make finish`` and ``make gds``) and runs
them first when their inputs have changed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``datr.gds``
     - layout of the block with the standard cells merged in, macros as empty cells
     - copy of ``final.gds`` from ``make gds``
   * - ``datr.lef``
     - abstract: outline, signal pins, supply pins and obstructions
     - ``write_abstract_lef``
   * - ``datr_ss.lib``, ``datr_tt.lib``, ``datr_ff.lib``
     - timing models of the block in func mode, one per corner
     - ``write_timing_model``
   * - ``datr.v``
     - gate-level netlist without supply pins, taps, fill or decap
     - ``write_verilog``
   * - ``datr_pg.v``
     - gate-level netlist with ``VDD`` and ``VSS`` on every cell, taps, fill and decap included
     - ``write_verilog -include_pwr_gnd``
   * - ``datr.spef``
     - extracted parasitics of every routed signal net
     - copy of ``final.spef`` from ``make extract``
   * - ``datr_func.sdc``, ``datr_shift.sdc``
     - constraints of each mode as resolved on this layout
     - ``write_sdc``
   * - ``datr_func.reasons.sdc``, ``datr_shift.reasons.sdc``
     - the committed constraints of each mode, with the reason for every exception
     - copies of ``constraints/``
   * - ``datr_pins.csv``
     - every signal port with its edge, layer, place along the edge and clock domain
     - read from the database

The views of release 1.1 were written by ``make views`` on the final
database of run record 016 (``make signoff`` in a clean checkout of commit
``985abba``), and each passed its check below.

The views of release 1.2 were written the same way by ``make eco-views``
into ``build/eco/views/`` from the ECO database, ``build/eco/final.odb``,
of run record 018 (``make signoff`` in the clean checkout that the README
names), and each passed its check below. They were the views to integrate
until release 2.0; release 1.1's stay for a chip that does not take the
``SLIPS`` register.

The views of release 2.0.1 were written by ``make views`` on the final
database of run record 021 (``final.def`` MD5
``e099c5aa06d956fbbfdbe027d63482e6``, ``make signoff`` in the working
checkout at commit ``aeafb31``), and each passed its check below. They are
the views to integrate. The resolved ``datr_shift.sdc`` of releases 1.1,
1.2 and 2.0 holds ``scan_en`` at its port, which stops the clock at every
clock gate in OpenSTA, so it times hold at few registers behind the gates.
Shift mode of those releases was not timed again with a mended file.

Every view except the two copies of committed files is written from the
same routed database, so the names of instances, nets and pins agree across
them. Figures that depend on the SRAM macros rest on their typical-only
Liberty and are estimates.

Building the views
------------------

``make extract`` extracts ``final.spef`` from the routed database with the
kit's OpenRCX rules (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``).
ASAP7 has one rule set, so the same parasitics serve every corner.
``make views`` then writes every view in the table. Each view is written in
an OpenROAD session of its own, and each Liberty model in a session that
has only its own corner loaded.

After writing a view, make reads it back in a fresh session and stops if the
file is missing or empty, does not parse, or differs from the database in
its ports. The failed view is deleted, so the next ``make views`` writes it
again. A session that runs longer than ``VIEW_TIMEOUT`` seconds (1,800 by
default) is stopped and fails as well. The checks are these.

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - SPEF
     - read onto the routed database without a warning, every driver that
       has a load annotated, and every signal port listed under ``*PORTS``
   * - LEF
     - read without a warning, outline equal to the die, every port with the
       database's direction, signal pins on M2 to M7 only, supply pins on
       M8 or M9 only, and an obstruction on each layer from M1 to M7
   * - Liberty
     - read without a warning, every signal port with its direction, ``VDD``
       and ``VSS`` as supply pins, ``clk_core``, ``clk_cfg`` and ``clk_dec`` as
       clock pins, and setup, hold, clock-to-output and clock-tree arcs present
   * - netlists
     - read and linked against the kit without a warning, every port with
       the database's direction, and as many instances as the database has
       (in ``datr_pg.v`` the macros' supply pins and the cells without a
       Liberty view give warnings that are expected)
   * - SDC
     - contains no ``source`` command, is read without a warning, gives the
       same lines when written again, and gives the same worst setup and
       hold slack as the committed file (within 0.05 ps) in every path group
       at SS, TT and FF, and from every input and to every output at SS. It
       ends a timed hold path at as many cell pins at SS as the committed
       file does, and in shift mode at no fewer than 0.9 of func mode's
       (8,052 against 7,716 on release 2.0.1), since a clock that stops at a
       clock gate leaves its registers untimed without a warning
   * - pin table
     - every port of ``datr.v`` listed exactly once, on a known edge and a
       signal layer, in order along each edge, with a clock domain
   * - GDS
     - every record readable up to ``ENDLIB``, a structure ``datr``, and a
       text label for every signal port

The logs are in ``build/datr/logs/7_*.log``.

Layout and abstract
-------------------

The GDS is streamed by ``make gds`` from ``final.def`` with the kit's
KLayout layer map, with the standard-cell layouts of the kit merged in. The
SRAM macros (``fakeram7_256x256`` and ``fakeregfile_64x64``) have no layout in
the kit, so their cells in the GDS are empty. You must replace them with the
memories' own layout before DRC and LVS at the top.

The LEF abstract obstructs the whole outline on every layer that the block
uses (M1 to M9, and the threshold-voltage implant layers), so the top must
not route across the block. The signal pins are on the die edge, on M4 for
the east and west edges and on M5 for the north and south edges. ``VDD`` and
``VSS`` are pins on the block's M9 straps (1.6 um wide, 21.6 um pitch), and
you connect the top's grid to them there.

Timing models
-------------

Each model is written from the routed database at one corner, with the
extracted parasitics and ``constraints/datr_func.sdc`` read as sign-off reads
it, with the clock trees built. It holds a setup and a hold check for every
input against its clock, a clock-to-output table for every output, and the
minimum and maximum insertion delay of each functional clock
(``min_clock_tree_path`` and ``max_clock_tree_path``). Your top-level clock
tree must allow for those insertion delays, because the port budgets count
from the mean clock arrival at the block's port registers.

The committed SDC gives every input a ``BUFx4_ASAP7_75t_R`` driving cell.
``write_timing_model`` would count that driver into every arc of the model,
and your top counts its own driver again. The models are therefore written
with the driving cells left out, and each input is given, as an input
transition, the slew that its driving cell produced at that corner with
the same parasitics. The models' setup and hold values are single numbers
at that transition. Everything else is taken from the committed SDC
unchanged.

The models cover func mode only, with ``scan_mode`` and ``scan_en`` held low
by case analysis, and shift mode is not modelled. ``scan_clk``, ``scan_en``
and ``scan_mode`` have no arcs. ``scan_in`` and ``scan_out`` still carry arcs
against the functional clocks, taken from the scan inputs and the last
flip-flop of each chain, which func mode does not use. Each reset has only
setup arcs, against the clocks of its synchronizers, because the SDC bounds
it by ``set_max_delay`` and has no hold check on it. The macros' timing in
the models carries the SDC's 10% derate on their typical-only Liberty.

Netlists
--------

Use ``datr.v`` for simulation with the kit's cell models and the project's
SRAM models (``sim/``), and for timing with the models above. It is the
database's netlist, with the scan chains, clock trees and hold buffers, and
without the cells that have no signal pin. ``datr_pg.v`` keeps every
instance and connects ``VDD`` and ``VSS`` to each, for LVS at the top.

Parasitics
----------

``datr.spef`` holds every routed signal net, with coupling capacitance below
0.1 fF grounded. The supply nets are not extracted. Read it with the
netlist ``datr.v`` when you time the block flat inside the top.

Constraints
-----------

The committed SDC of each mode sources ``/opt/signoff/sdc.tcl``, a tool of
the project's own machine, which places every port budget against the
mean clock arrival of the block's port registers. The resolved files
(``datr_func.sdc`` and ``datr_shift.sdc``) need no such tool. They are what
OpenROAD's ``write_sdc`` gives after the committed file has been read on the
routed layout with all three corners loaded, so every port delay names the
register clock pin (``-reference_pin``) that lies nearest the mean at every
corner. ``write_sdc`` keeps no comments, so the reasons stay in the
committed files, which are copied beside them as ``datr_func.reasons.sdc``
and ``datr_shift.reasons.sdc``. The resolved files name instances of this layout,
so they are valid only with this netlist and must be written again after
any change to the layout.

Pin table
---------

``datr_pins.csv`` lists the signal ports edge by edge, in the order north,
east, south and west. Along the north and south edges they run from west
to east, and along the east and west edges from south to north.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``index``
     - place in order along the edge, from 1
   * - ``port``
     - port name, with the bit in brackets
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - metal layer of the pin
   * - ``position_um``
     - centre of the pin along the edge, from the die's south-west corner
   * - ``clock_domain``
     - clock that times the port in func mode, ``clock`` for a clock pin,
       ``asynchronous`` for a reset

``VDD`` and ``VSS`` are not in the table, since they are straps across the
block rather than edge pins.
