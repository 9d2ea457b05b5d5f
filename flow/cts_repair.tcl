# DATR post-tree repair

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_1_cts.odb $cts(corners)
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup at SS
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100

# Repair hold at every corner with the delay cells released
unset_dont_use [get_lib_cells $cts(hold_cells)]
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
set_dont_use $place(dont_use)
# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/5_cts.odb

# Report the trees, timing and hold cells
estimate_parasitics -placement
report_stage cts
report_clock_skew
foreach corner $cts(corners) {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst [find_timing_paths -path_delay min -corner $corner -path_group [list $name] -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts "cts: $name hold WNS $wns ps at $corner"
    }
}
set dbu2 [expr {double($dbu) ** 2}]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq "NULL" || [$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "cts: %d hold cells, %.1f um2, %.2f%% of standard-cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
