# DATR global placement

source [file dirname [info script]]/load.tcl
load_stage 3_pdn.odb
set_dont_use $place(dont_use)

# Buffer the ports
buffer_ports -inputs -outputs
global_connect

# Place for timing at the slow corner
global_placement -timing_driven -density $place(density) \
    -pad_left $place(pad_global) -pad_right $place(pad_global)

# Give every tied input its own tie cell beside it
repair_tie_fanout -separation 0 [get_lib_pins */$platform(tie_low)/L]
repair_tie_fanout -separation 0 [get_lib_pins */$platform(tie_high)/H]
global_connect

# Report and save
estimate_parasitics -placement
report_stage global_place
write_db $out/4_1_global_place.odb
