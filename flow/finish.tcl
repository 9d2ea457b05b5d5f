# DATR fill and final database

source [file dirname [info script]]/load.tcl
load_stage 6_4_fix.odb
set block [ord::get_db_block]

# Fill every free site
puts "finish: filling the rows"
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

# Check that every instance is placed and every supply pin connected
set unplaced 0
set unpowered 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
puts "finish: [llength [$block getInsts]] instances, $unplaced unplaced, $unpowered supply pins unconnected"
if {$unplaced || $unpowered} {
    error "finish: $unplaced unplaced instances and $unpowered unconnected supply pins"
}

# Check the routing again after the fill
if {![design_is_routed -verbose]} {
    error "finish: some nets are not routed"
}
set violations [check_antennas]
if {$violations} {
    error "finish: $violations antenna violations"
}

# Write the database and DEF before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
puts "finish: wrote $out/final.odb and $out/final.def"

# Time the routed design at SS on extracted parasitics
set_layer_rc -layer M8 -resistance $pdn(m8_resistance) -capacitance 0
set_layer_rc -layer M9 -resistance $pdn(m9_resistance) -capacitance 0
extract_parasitics -ext_model_file $finish(rcx_rules)

# Read the constraints again, since the port budgets follow the extracted tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage finish
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_delay min -path_group [list $name] -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts "finish: $name hold WNS $wns ps at SS"
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
