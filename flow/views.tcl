# DATR hand-off views

source [file dirname [info script]]/load.tcl
set view $::env(DATR_VIEW)
set views $out/views
set work $out/views_work
set odb_file $out/final.odb
set spef_file $out/final.spef
file mkdir $views $work
if {![file exists $odb_file]} {
    error "views: $odb_file is missing"
}

# Load the routed database at one corner with its extracted parasitics
proc load_routed {corner} {
    global odb_file spef_file
    if {![file exists $spef_file]} {
        error "views: $spef_file is missing"
    }
    read_db $odb_file
    read_libraries [list $corner]
    read_spef $spef_file
}

# Read a committed mode SDC as sign-off does, with the tree built, and stop
# on any warning, since a name that matches nothing drops a constraint
proc read_mode_sdc {mode} {
    set ::clock_tree_built 1
    set sdc constraints/datr_$mode.sdc
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^.*WARNING STA-\d+.*$} $messages]
    if {[llength $warnings]} {
        error "views: $sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    set_propagated_clock [all_clocks]
    puts "views: read $sdc"
}

# Collect the worst setup and hold slack of every path group at every corner,
# and of the paths through every port at the first corner, one line each
proc slack_figures {corners} {
    set lines {}
    foreach corner $corners {
        foreach side {max min} {
            foreach group [lsort [sta::path_group_names]] {
                set paths [find_timing_paths -scenes $corner -path_delay $side -path_group [list $group] -group_path_count 1 -sort_by_slack]
                lappend lines "$corner $side {$group} [worst_slack $paths]"
            }
        }
    }
    set corner [lindex $corners 0]
    foreach side {max min} {
        foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
            set paths [find_timing_paths -scenes $corner -path_delay $side -from [get_ports $port] -group_path_count 1 -sort_by_slack]
            lappend lines "$corner $side {from $port} [worst_slack $paths]"
        }
        foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
            set paths [find_timing_paths -scenes $corner -path_delay $side -to [get_ports $port] -group_path_count 1 -sort_by_slack]
            lappend lines "$corner $side {to $port} [worst_slack $paths]"
        }
    }
    return $lines
}

# Count the cell pins that end a timed hold path at one corner. The timer
# warns of no register whose clock stops at a gate, so only the count shows it.
proc hold_endpoints {corner} {
    set count 0
    foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[string first / [get_full_name [get_property $path endpoint]]] >= 0} {
            incr count
        }
    }
    return $count
}

# Give the slack of the first path in ps, or none
proc worst_slack {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

puts "views: $view from $odb_file"
switch $view {
    abstract {
        read_db $odb_file
        write_abstract_lef -bloat_occupied_layers $views/datr.lef
        puts "views: wrote $views/datr.lef"
    }

    netlist {
        read_db $odb_file

        # Leave out taps, fill and decap, which have no signal pin
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {!$signals} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views/datr.v
        write_verilog -include_pwr_gnd $views/datr_pg.v
        puts "views: wrote $views/datr.v without [llength $physical] physical-only masters, and $views/datr_pg.v"
    }

    pins {
        read_db $odb_file
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]

        # Find the edge, layer and place of every signal pin
        set rows {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set boxes {}
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
            if {[llength $boxes] != 1} {
                error "views: $name has [llength $boxes] pin shapes"
            }
            set box [lindex $boxes 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
            if {[$box yMax] == [$die yMax]} {
                lassign [list 0 north $x] order edge position
            } elseif {[$box xMax] == [$die xMax]} {
                lassign [list 1 east $y] order edge position
            } elseif {[$box yMin] == [$die yMin]} {
                lassign [list 2 south $x] order edge position
            } elseif {[$box xMin] == [$die xMin]} {
                lassign [list 3 west $y] order edge position
            } else {
                error "views: $name is on no edge of the die"
            }
            set direction [string tolower [$bterm getIoType]]
            set layer [[$box getTechLayer] getName]
            set domain ""
            foreach {pattern clock} $handoff(port_domains) {
                if {[string match $pattern $name]} {
                    set domain $clock
                    break
                }
            }
            if {$domain eq ""} {
                error "views: $name matches no clock domain in the settings"
            }
            lappend rows [list $order $position $edge $name $direction $layer $domain]
        }

        # Write them edge by edge, west to east and south to north
        set file [open $views/datr_pins.csv w]
        puts $file "edge,index,port,direction,layer,position_um,clock_domain"
        set counts [dict create]
        foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
            lassign $row order position edge name direction layer domain
            dict incr counts $edge
            puts $file [format "%s,%d,%s,%s,%s,%.3f,%s" $edge [dict get $counts $edge] $name $direction $layer \
                [expr {$position / $dbu}] $domain]
        }
        close $file
        puts "views: wrote $views/datr_pins.csv, [llength $rows] ports ($counts)"
    }

    sdc {
        set mode $::env(DATR_MODE)

        # Load all three corners, so that each reference pin that the SDC
        # picks lies nearest the mean at every corner
        if {![file exists $spef_file]} {
            error "views: $spef_file is missing"
        }
        set corners {SS TT FF}
        read_db $odb_file
        read_libraries $corners
        foreach corner $corners {
            read_spef -corner $corner $spef_file
        }
        read_mode_sdc $mode

        # Write the constraints as read, and keep the committed file beside them for its reasons
        set resolved $views/datr_$mode.sdc
        write_sdc -no_timestamp $resolved.body
        set file [open $resolved w]
        puts $file "# DATR $mode mode constraints, resolved on the routed layout"
        puts $file "# Every exception is explained in datr_$mode.reasons.sdc."
        set body [open $resolved.body]
        fcopy $body $file
        close $body
        close $file
        file delete $resolved.body
        file copy -force constraints/datr_$mode.sdc $views/datr_$mode.reasons.sdc

        # Keep the slack of every group for the check of the resolved file
        set figures [slack_figures $corners]
        set file [open $work/datr_$mode.slack w]
        puts $file [join $figures \n]
        close $file
        puts "views: wrote $resolved and $views/datr_$mode.reasons.sdc, [llength $figures] slack figures"

        # Keep the count of timed hold endpoints for the same check
        set corner [lindex $corners 0]
        set count [hold_endpoints $corner]
        set file [open $work/datr_$mode.endpoints w]
        puts $file "$corner $count"
        close $file
        puts "views: $count cell pins end a timed hold path at $corner with constraints/datr_$mode.sdc"
    }

    slews {
        set corner $::env(DATR_CORNER)
        load_routed $corner
        read_mode_sdc func

        # Record the transition that the SDC's driving cell gives every input
        set file [open $work/datr_[string tolower $corner].slews w]
        foreach port [all_inputs] {
            set name [get_full_name $port]
            foreach side {max min} {
                foreach edge {rise fall} {
                    puts $file [format "-%s -%s %.3f {%s}" $edge $side [get_property $port slew_${side}_$edge] $name]
                }
            }
        }
        close $file
        puts "views: wrote $work/datr_[string tolower $corner].slews for [llength [all_inputs]] inputs at $corner"
    }

    liberty {
        set corner $::env(DATR_CORNER)
        set name datr_[string tolower $corner]
        load_routed $corner

        # Keep the SDC's driving cells out of the model, because
        # write_timing_model adds the clock port's driver to every arc and
        # the top counts its own driver again. Every input gets the
        # transition that the driving cell gave it, as measured by the slews
        # step.
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
        read_mode_sdc func
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell
        set slews [open $work/$name.slews]
        set count 0
        while {[gets $slews line] >= 0} {
            lassign $line edge side transition port
            set_input_transition $edge $side $transition [get_ports $port]
            incr count
        }
        close $slews
        if {$count != 4 * [llength [all_inputs]]} {
            error "views: $work/$name.slews has $count transitions for [llength [all_inputs]] inputs"
        }

        write_timing_model -library_name $name -cell_name datr $views/$name.lib.raw

        # Declare the supplies as supply pins, as the kit's own Liberty does,
        # because the model writes them as plain inputs
        set stream [open $views/$name.lib.raw]
        set text [read $stream]
        close $stream
        if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
            error "views: $name.lib has no nom_voltage"
        }
        set supplies {VDD power VSS ground}
        set map ""
        dict for {supply type} $supplies {
            set pin "pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
            set pg "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : primary_$type;\n    }"
            if {[string first $pin $text] < 0} {
                error "views: $name.lib has no plain pin $supply to turn into a supply pin"
            }
            set text [string map [list $pin $pg] $text]
            append map "  voltage_map ($supply, [expr {$type eq "power" ? $voltage : 0}]);\n"
        }
        regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$map" text
        set stream [open $views/$name.lib w]
        puts -nonewline $stream $text
        close $stream
        file delete $views/$name.lib.raw
        puts "views: wrote $views/$name.lib at $corner, supplies at $voltage V"
    }

    check {
        source [file dirname [info script]]/views_check.tcl
    }

    default {
        error "views: no view named $view"
    }
}
