001 Power grid on the development netlist
=========================================

The power grid stage was brought up on a throwaway netlist with the fixed
ports, the eight macros behind their wrappers and about 3,600 flip-flops of
dummy logic, before the RTL of the units was complete. Three runs decided the
grid and one placement rule.

Mesh joined through M5
----------------------

The first grid joined the M6 straps to the M8 mesh directly. M6 and M8 both
run horizontally, so they never cross and pdngen found no place for a via::

  [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (372.6000, 108.0090) on M6 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The second grid joined M5 to M8 with stacked vias through M6 and M7.
pdngen then built the stacks for one net only, where the pads of the other
net's stacks met its M6 straps, and the grid check failed::

  [WARNING PSM-0038] Unconnected shape on net VSS at (2.160um, 87.201um) - (372.600um, 87.219um), layer: M2.
  [ERROR PSM-0069] Check connectivity failed on VSS.

.. list-table::
   :header-rows: 1

   * - grid
     - M6 to M7 vias (VDD / VSS)
     - M7 to M8 vias (VDD / VSS)
     - grid check
   * - M6 to M8
     - 0 / 0
     - 0 / 0
     - not reached (PDN-0179)
   * - M5 to M8, stacked
     - 177 / 0
     - 177 / 0
     - VSS open
   * - M7 straps under the mesh
     - connected
     - connected
     - ``PSM-0040 All shapes on net VDD are connected``, and VSS

The grid now has M7 straps of 0.544 um every 21.6 um, joined to M6 with a cut
pitch of 0.078 um, as the section "Power grid" of the floorplan document
describes.

Tie cells at the origin
-----------------------

With the grid connected, the check still reported 148 supply pins open, all at
the same point near the origin::

  [WARNING PSM-0039] Unconnected instance _45255__1/VDD at location (0.117um, 0.405um).
  [WARNING PSM-0039] Unconnected instance u_output.u_fifo.u_ram.u_macro_21/VDD at location (0.093um, 18.426um).

These were the 20 low and 128 high tie cells that ``repair_tie_fanout`` had
placed beside loads that were not placed yet, outside every row. The tie
repair moved from the floorplan to the end of global placement, where each
tie cell lands beside its placed load. The grid check then passed.

Pin channel rows
----------------

With a 16.0 um channel and a 1 um keep-out on each side, the channel rows were
259 sites (13.99 um) long, just under the 14 um minimum, and the tap step
removed all of them. The clock mux of ``clk_dec`` then found no row between
the FIFO macros::

  Error: floorplan.tcl, 174 place_beside: no row at 206130 2430 for u_clk_dec_mux.u_inv

The channel is now 16.2 um, which leaves rows of 14.15 um.

Not checked
-----------

The via arrays were not checked against the kit's DRC deck in these runs;
that check belongs to sign-off after routing.
