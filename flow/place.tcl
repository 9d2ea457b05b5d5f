# DATR placement repair and legalisation

source [file dirname [info script]]/load.tcl
load_stage 4_1_global_place.odb
set_dont_use $place(dont_use)

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
global_connect

# Legalise
set_placement_padding -global -left $place(pad_detail) -right $place(pad_detail)
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_stage place
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
write_db $out/4_place.odb

# Estimate congestion by a global route that is not kept
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_global_routing_layer_adjustment $floorplan(signal_layers) $floorplan(layer_adjustment)
global_route -allow_congestion -verbose -congestion_report_file $out/4_place_congestion.rpt
