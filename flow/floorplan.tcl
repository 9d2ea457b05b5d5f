# DATR floorplan

source [file dirname [info script]]/load.tcl

# Read the kit and the netlist
read_kit
read_verilog $out/1_synth.v
link_design $synth(top)
read_constraints

# Swap the flip-flops for scan flops
source [file dirname [info script]]/scan_swap.tcl

# Size the core from the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $platform(site)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Keep the outline of release 1.1, which was sized from the utilisation
# target, because its pins and macro places are kept too
lassign $floorplan(outline) die_width die_height
set core_width [expr {round(($die_width - 2 * $floorplan(core_margin)) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $floorplan(core_margin)) / $row_height) * $row_height}]

# Record the cell area for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, band %.2f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_height - $floorplan(macro_height)}]]

# Create the rows, tracks and routing layers
set margin $floorplan(core_margin)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $platform(site) \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform(tracks)
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
set_global_routing_layer_adjustment $floorplan(signal_layers) $floorplan(layer_adjustment)

# Place the sample store as two facing pairs from the west edge
set ram [[ord::get_db] findMaster fakeram7_256x256]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set fifo_ram [[ord::get_db] findMaster fakeregfile_64x64]
set fifo_width [expr {[$fifo_ram getWidth] / double($dbu)}]
set channel $floorplan(channel)
set x $core_x0
foreach name $floorplan(sample_rams) orient {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient
    set x [expr {$x + $ram_width + ($orient eq "MY" ? $channel : 0)}]
}
set compute_x0 $x

# Place the soft store as one facing pair west of the register region
set x [expr {$core_x1 - $floorplan(east_region) - 2 * $ram_width - $channel}]
set compute_x1 $x
foreach name $floorplan(soft_rams) orient {MY R0} {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient
    set x [expr {$x + $ram_width + $channel}]
}

# Place both FIFO macros as a facing pair at the middle of the compute region
set compute_middle [expr {($compute_x0 + $compute_x1) / 2.0}]
set x [expr {$compute_middle - $fifo_width - $channel / 2.0}]
foreach name $floorplan(fifo_rams) orient {MY R0} {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient
    set x [expr {$x + $fifo_width + $channel}]
}
foreach name [concat $floorplan(sample_rams) $floorplan(soft_rams) $floorplan(fifo_rams)] {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: compute region %.2f to %.2f um" $compute_x0 $compute_x1]

# Cut the rows around the macros and add taps
tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $platform(tap) -endcap_master $platform(tap) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) \
    -row_min_width $floorplan(row_min_width)

# Place the clock and reset pins at the middle of the north and south edges
set die_y1 [expr {$core_y1 + $margin}]
set north_middle [expr {($core_x0 + $core_x1) / 2.0}]
set pitch $floorplan(clock_pin_pitch)
set x [expr {$north_middle - $pitch * ([llength $floorplan(north_clocks)] - 1) / 2.0}]
set pin_locations [dict create]
foreach pin $floorplan(north_clocks) {
    place_pin -pin_name $pin -layer $floorplan(pin_layer_vertical) -location [list $x $die_y1] \
        -pin_size {0.024 0.5} -force_to_die_boundary
    dict set pin_locations $pin [list $x $core_y1]
    set x [expr {$x + $pitch}]
}
set x [expr {$compute_middle - $pitch * ([llength $floorplan(south_clocks)] - 1) / 2.0}]
foreach pin $floorplan(south_clocks) {
    place_pin -pin_name $pin -layer $floorplan(pin_layer_vertical) -location [list $x 0] \
        -pin_size {0.024 0.5} -force_to_die_boundary
    dict set pin_locations $pin [list $x $core_y0]
    set x [expr {$x + $pitch}]
}

# Keep every other pin group on its own edge
set band_y0 [expr {$core_y0 + $floorplan(macro_height) + $floorplan(halo)}]
set_io_pin_constraint -pin_names [get_ports fe_*] -region top:$core_x0-$compute_x0
set_io_pin_constraint -pin_names [get_ports dec_out_*] -region bottom:$compute_x0-$compute_middle
set_io_pin_constraint -pin_names [get_ports dec_soft_*] -region bottom:$compute_middle-$compute_x1
set_io_pin_constraint -pin_names [get_ports {cfg_* rst_cfg_n}] -region right:*
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out* scan_en scan_mode}] -region left:$band_y0-$core_y1
place_pins -hor_layers $floorplan(pin_layer_horizontal) -ver_layers $floorplan(pin_layer_vertical) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Place each clock mux on the row next to its pin
proc place_beside {inst x y} {
    set block [ord::get_db_block]
    set row_found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set row_found $row
        }
    }
    if {$row_found eq ""} {
        error "place_beside: no row at $x $y for [$inst getName]"
    }
    set site_width [[$row_found getSite] getWidth]
    set x [expr {[[$row_found getBBox] xMin] + ($x - [[$row_found getBBox] xMin]) / $site_width * $site_width}]
    set y [[$row_found getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    while {1} {
        set free 1
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isPlaced]} continue
            set box [$other getBBox]
            if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1 && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set free 0
                set x [expr {$x + $site_width}]
                break
            }
        }
        if {$free} break
    }
    $inst setOrient [$row_found getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
foreach {pin prefix} $floorplan(clock_muxes) {
    lassign [dict get $pin_locations $pin] x y
    set row_y [expr {round(($y > $core_y0 ? $y - 2 * $row_height : $y + $row_height) * $dbu)}]
    # The order comes from the settings, never from the database: a list of
    # instance handles sorts by their memory addresses, which change from run
    # to run and made the floorplan differ between hosts.
    set found [lmap inst [$block getInsts] {
        expr {[string match $prefix.* [$inst getName]] ? [$inst getName] : [continue]}
    }]
    set names [lmap cell $floorplan(clock_mux_cells) {string cat $prefix.$cell}]
    if {[lsort $found] ne [lsort $names]} {
        error "floorplan: $prefix has cells {[lsort $found]}, the settings list {[lsort $names]}"
    }
    set cells [lmap name $names {$block findInst $name}]
    set x [expr {round($x * $dbu)}]
    foreach inst $cells {
        place_beside $inst $x $row_y
        set x [[$inst getBBox] xMax]
    }
}

# Report and save
report_design_area
write_db $out/2_floorplan.odb
