# DATR last repairs on the routed database

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 6_3_eco.odb $cts(corners)
set_propagated_clock [all_clocks]
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set_layer_rc -layer M8 -resistance $pdn(m8_resistance) -capacitance 0
set_layer_rc -layer M9 -resistance $pdn(m9_resistance) -capacitance 0
set_routing_layers -signal $route(signal_layers) -clock $floorplan(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time every corner on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $finish(rcx_rules)
write_spef $out/6_4_fix_before.spef
foreach corner $cts(corners) {
    read_spef -corner $corner $out/6_4_fix_before.spef
}
report_check_types -max_slew -max_capacitance -violators
puts "fix: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before"

# Move the other loads of scan_en behind its port buffer. The stitch stage
# hangs the scan-out gates on the port's own net, so the port would meet
# logic unbuffered.
set port_net [[$block findBTerm $scan(enable_port)] getNet]
set buffers {}
set loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
    } else {
        lappend loads $iterm
    }
}
if {[llength $buffers] != 1} {
    error "fix: $scan(enable_port) has [llength $buffers] port buffers"
}
set buffered_net [[[lindex $buffers 0] findITerm Y] getNet]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
}
puts "fix: [llength $loads] loads of $scan(enable_port) moved behind [[lindex $buffers 0] getName]"

# Repair slew and capacitance on the extracted wires, since the post-route
# stage's final route can lengthen a high-fanout net past the limit. Repair
# hold to the post-route stage's margin again ahead of this stage's own
# route, and slew once more behind the hold buffers.
repair_design -slew_margin $fix(slew_margin) -cap_margin $fix(cap_margin)
unset_dont_use [get_lib_cells $cts(hold_cells)]
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
set_dont_use $place(dont_use)
repair_design -slew_margin $fix(slew_margin) -cap_margin $fix(cap_margin)
detailed_placement
check_placement -verbose
global_connect

# Route every signal net again from a fresh global route, as the post-route
# stage does. Wires cleared on the touched nets alone were routed again
# over the kept ones, and the detailed router's first pass found 515,338
# violations at half way.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "fix: wires of $cleared nets cleared"
global_route -congestion_iterations $route(congestion_iterations)

# Route in detail
if {[info exists ::env(DATR_THREADS)]} {
    set_thread_count $::env(DATR_THREADS)
}
detailed_route -output_drc $out/6_4_fix_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "fix: $violations DRC violations after detailed routing"
if {$violations} {
    error "fix: detailed routing left $violations DRC violations, see $out/6_4_fix_drc.rpt"
}
if {![design_is_routed -verbose]} {
    error "fix: some nets are not routed"
}
write_db $out/6_4_fix.new.odb

# Time the result and keep it only without a violation left
extract_parasitics -ext_model_file $finish(rcx_rules)
write_spef $out/6_4_fix_after.spef
foreach corner $cts(corners) {
    read_spef -corner $corner $out/6_4_fix_after.spef
}
report_stage fix
report_check_types -max_slew -max_capacitance -violators
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts "fix: $slews slew and $capacitances capacitance violations after"
set failing {}
foreach corner $cts(corners) {
    set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0] slack]
    puts "fix: hold WNS [format %.1f $worst] ps at $corner"
    if {$worst < 0} {
        lappend failing $corner
    }
}
if {$slews || $capacitances || [llength $failing]} {
    error "fix: $slews slew and $capacitances capacitance violations left, hold failing at {$failing}"
}
file rename -force $out/6_4_fix.new.odb $out/6_4_fix.odb
