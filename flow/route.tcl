# DATR routing

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage 5_cts.odb
set_propagated_clock [all_clocks]
set_dont_use $place(dont_use)

# Give the supply mesh its resistance, since the platform leaves M8 and M9 at zero
set_layer_rc -layer M8 -resistance $pdn(m8_resistance) -capacitance 0
set_layer_rc -layer M9 -resistance $pdn(m9_resistance) -capacitance 0

# Set the layers and their reserve
set_routing_layers -signal $route(signal_layers) -clock $floorplan(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
puts "route: global routing"
pin_access
utl::teeStringBegin
global_route -congestion_report_file $out/6_1_congestion.rpt -congestion_iterations $route(congestion_iterations) -verbose
set messages [utl::teeStringEnd]

# Report the overflow and the busiest layer from the router's final table
if {![regexp {Final congestion report:(.*?)\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $messages \
        -> table usage horizontal vertical overflow]} {
    error "route: no final congestion table in the global router's output"
}
set busiest ""
set busiest_usage -1
foreach {line layer layer_usage} [regexp -all -inline -line {^(M\d)\s+\d+\s+\d+\s+([\d.]+)%} $table] {
    if {$layer_usage > $busiest_usage} {
        set busiest $layer
        set busiest_usage $layer_usage
    }
}
if {$busiest eq ""} {
    error "route: no layer rows in the global router's congestion table"
}
puts "route: global route overflow $overflow (horizontal $horizontal, vertical $vertical), usage $usage%, busiest layer $busiest at $busiest_usage%"
if {$overflow} {
    error "route: global route left an overflow of $overflow"
}

# Time at SS on the global route
estimate_parasitics -global_routing
report_stage global_route

# Repair and check antennas
puts "route: antenna repair"
repair_antennas -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
check_placement -verbose
set violations [check_antennas -report_file $out/6_1_antennas.rpt]
puts "route: $violations antenna violations after global routing"
if {$violations} {
    error "route: $violations antenna violations remain after repair"
}
write_db $out/6_1_global_route.odb

# Take the thread count from the environment when it is set
if {[info exists ::env(DATR_THREADS)]} {
    set_thread_count $::env(DATR_THREADS)
}

# Route in detail
puts "route: detailed routing on [thread_count] threads"
detailed_route -output_drc $out/6_2_route_drc.rpt -output_maze $out/6_2_maze.log \
    -droute_end_iter $route(end_iteration) -drc_report_iter_step $route(drc_report_step) -verbose 1

# Stop on any marker or open net left by the router
set violations [drt::detailed_route_num_drvs]
puts "route: $violations DRC violations after detailed routing"
if {$violations} {
    error "route: detailed routing left $violations DRC violations, see $out/6_2_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
    error "route: some nets are not routed"
}
set violations [check_antennas -report_file $out/6_2_antennas.rpt]
puts "route: $violations antenna violations after detailed routing"
if {$violations} {
    error "route: $violations antenna violations after detailed routing"
}
write_db $out/6_2_detail_route.odb
