# DATR post-route repair

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 6_2_detail_route.odb $cts(corners)
set_propagated_clock [all_clocks]
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set_layer_rc -layer M8 -resistance $pdn(m8_resistance) -capacitance 0
set_layer_rc -layer M9 -resistance $pdn(m9_resistance) -capacitance 0
set_routing_layers -signal $route(signal_layers) -clock $floorplan(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires and time every corner on them
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
    global out finish cts
    extract_parasitics -ext_model_file $finish(rcx_rules)
    write_spef $out/$name.spef
    foreach corner $cts(corners) {
        read_spef -corner $corner $out/$name.spef
    }
}
extract_routed 6_3_eco_before
report_stage eco_before
report_check_types -max_slew -max_capacitance -violators

# Mend the trees on the extracted wires. A leaf buffer far from its bank
# moves to it, since the clock-pin slew limit is 60 ps at TT and wire-bound
# slews are about the same at SS. The builder's delay buffers and the leaf
# buffers of small gated trees come out ahead of late branches, and early
# clock gates get delay at their clock pin,
# which took clk_core's spread on the record 012 layout from 71 to 61 ps.
source [file dirname [info script]]/clock_balance.tcl
puts "eco: [relocate_slow_leaves $eco(leaf_slew_limit)] leaf buffers moved to their banks"
puts "eco: [trim_late_branches $cts(reference_clock) $eco(branch_limit) $eco(trim_limit) $eco(trim_tree_sinks)] buffers taken out of late branches"
puts "eco: [delay_early_gates $cts(reference_clock) $eco(branch_limit) extracted] delay buffers put at clock gates"

# Balance the scan_clk branches again, since routing moved the trees' mean
# arrivals by up to 28 ps from the placement estimate
balance_scan_branches extracted eco

# Repair slew, setup at SS and hold at every corner on the extracted wires
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
unset_dont_use [get_lib_cells $cts(hold_cells)]
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
set_dont_use $place(dont_use)

# Repair slew again, because the hold buffers load the nets that they branch
# from. With 351 of them, 13 pins of high-fanout nets reached 331 ps against
# the 320 ps limit after the final route.
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
detailed_placement
check_placement -verbose
global_connect

# Route every signal net again from a fresh global route. An incremental
# route on the loaded database left stale guides on the repaired nets
# (DRT "pin not visited") and the detailed router then crashed.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: wires of $cleared nets cleared"
global_route -congestion_iterations $route(congestion_iterations)

# Route the changed nets in detail
if {[info exists ::env(DATR_THREADS)]} {
    set_thread_count $::env(DATR_THREADS)
}
detailed_route -output_drc $out/6_3_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations DRC violations after detailed routing"
if {$violations} {
    error "eco: detailed routing left $violations DRC violations, see $out/6_3_eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
}
write_db $out/6_3_eco.odb

# Time the repaired layout
extract_routed 6_3_eco_after
report_stage eco
report_check_types -max_slew -max_capacitance -violators
foreach corner $cts(corners) {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst [find_timing_paths -path_delay min -corner $corner -path_group [list $name] -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts "eco: $name hold WNS $wns ps at $corner"
    }
}
