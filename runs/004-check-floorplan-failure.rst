004 Floorplan check on a broken database
========================================

The floorplan check was run on a copy of ``build/datr/4_place.odb`` that a
scratch script in ``build/flow-dev/`` had broken in four ways: the east macro
of the soft-value store lifted by 10 um and turned to R180, ``fe_sample[0]``
moved to the west edge, and the VDD pin of one flip-flop disconnected. The
copy was deleted after the run.

Command and output::

  DATR_ODB=build/flow-dev/broken.odb openroad -exit -no_init scripts/check_floorplan.tcl

  check_floorplan: FAIL macro_legal      u_soft_store.u_ram1.u_macro overlaps u_soft_store.u_ram0.u_macro
  check_floorplan: FAIL orientation      sample, soft and FIFO pairs: MY R0 MY R0 MY R180 MY R0, planned MY then R0 for each pair
  check_floorplan: FAIL south_row        every macro flush with the core's south edge
  check_floorplan: FAIL channels         pin channels 16.20 16.20 -17.05 16.20 um, planned 16.2
  check_floorplan: FAIL keep_out         778 cells or rows within 1.0 um of a macro ROW_0_8 ROW_1_8 ROW_2_8 ROW_3_8 ROW_4_8
  check_floorplan: FAIL pin_sides        299 pins, 1 off their edge or span {fe_sample[0]:west}
  check_floorplan: FAIL supply_pins      1 supply pins off their net {u_capture.beat_end$_SDFF_PN0_/VDD}
  check_floorplan: FAIL, 7 items

The exit status was 1. Every broken item failed, and the other ten passed.

The chain item was also run on the unbroken database with the chains
required::

  DATR_ODB=build/datr/4_place.odb DATR_CHAINS=1 openroad -exit -no_init scripts/check_floorplan.tcl

  check_floorplan: FAIL scan_chains      not stitched: no scan_in reaches a scan_out
  check_floorplan: FAIL, 1 items

Without ``DATR_CHAINS=1`` the same item passes with the note that the chains
are not stitched, which is the state until the stitch step exists.

Not checked
-----------

The chain count and balance were not exercised on stitched chains, since no
stitched database exists yet. The routing-layer items were not exercised with
signal wires, since nothing is routed yet.
