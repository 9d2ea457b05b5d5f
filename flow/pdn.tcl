# DATR power grid

source [file dirname [info script]]/load.tcl
read_db $out/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
    -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) \
    -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) \
    -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the stacked cuts to the deck's via rules, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# Reach the large macros' M4 supply pins from the M5 straps above them
set large_macros [lsearch -all -inline -not -exact $platform(macros) $pdn(fifo_macro)]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $large_macros \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_stripe -grid macros -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Give each FIFO macro a dense stack from its M4 pins up to the M9 straps
# over it. Its 11 mA at the IR analysis' power dropped 23 mV through the
# sparse M5 straps and the M6 straps out to the nearest M7.
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells $pdn(fifo_macro) \
    -halo [lrepeat 4 $floorplan(halo)]
foreach layer {M5 M6 M7 M8} {
    lassign $pdn(fifo_[string tolower $layer]) width spacing pitch offset
    add_pdn_stripe -grid fifo_macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}
add_pdn_connect -grid fifo_macros -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
add_pdn_connect -grid fifo_macros -layers {M7 M8}
add_pdn_connect -grid fifo_macros -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

pdngen

# Check that every supply pin reaches the grid
set_layer_rc -layer M8 -resistance $pdn(m8_resistance) -capacitance 0
set_layer_rc -layer M9 -resistance $pdn(m9_resistance) -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
