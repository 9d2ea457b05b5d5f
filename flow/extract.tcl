# DATR parasitic extraction

source [file dirname [info script]]/load.tcl
set odb_file $out/final.odb
set spef_file $out/final.spef
if {![file exists $odb_file]} {
    error "extract: $odb_file is missing"
}

# Load the routed database
read_db $odb_file
read_libraries
set block [ord::get_db_block]

# Count the routed signal nets
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "extract: $odb_file, $routed routed signal nets"
if {$routed == 0} {
    error "extract: $odb_file has no routed signal net"
}

# Extract with the kit's one rule set
set rules $kit/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_file
puts "extract: wrote $spef_file ([file size $spef_file] bytes)"
