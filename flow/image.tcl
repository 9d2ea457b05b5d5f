# Layout picture boxes

set start [clock milliseconds]
read_db $::env(DATR_ODB)
set block [ord::get_db_block]
puts "image: read $::env(DATR_ODB)"

set unit_prefixes {
    u_capture capture
    u_sample_store sample_store
    u_soft_store soft_store
    u_fetch fetch
    u_interp interp
    u_loop loop
    u_output output
    u_regs control
    u_ctrl control
}

# Sort the instances, leaving out fill and decap
set macros {}
set taps {}
set cells {}
set unnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER_* $name] || [regexp {^(DECAP|FILLER)} $master_name] || ![$inst isPlaced]} {
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
        lappend taps $inst
        continue
    }
    set id [$inst getId]
    lappend cells $inst

    # Collect the driven nets and see whether the cell is on a clock tree
    set driven {}
    set clock_input 0
    set clock_output 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend driven $net
            if {[$net getSigType] eq "CLOCK"} {
                set clock_output 1
            }
        } elseif {[$net getSigType] eq "CLOCK"} {
            set clock_input 1
        }
    }
    set outputs($id) $driven

    # Test the clock tree first, because the scan clock's balance buffers are
    # named scan_* too. Dummy loads drive nothing and are known by their input.
    set prefix [lindex [split $name .] 0]
    if {$clock_output || ($clock_input && ![llength $driven]) || [string match ICG* $master_name] || [string match u_clk_*_mux $prefix]} {
        set unit($id) clock
        set endpoint_unit($id) [expr {[dict exists $unit_prefixes $prefix] ? [dict get $unit_prefixes $prefix] : "clock"}]
    } elseif {[string match scan_* $name]} {
        set unit($id) scan
        set endpoint_unit($id) scan
    } elseif {[dict exists $unit_prefixes $prefix]} {
        set unit($id) [dict get $unit_prefixes $prefix]
        set endpoint_unit($id) $unit($id)
    } elseif {[string match u_* $name]} {
        set unit($id) shared
        set endpoint_unit($id) ""
    } else {
        lappend unnamed $id
    }
}
puts "image: [llength $cells] cells, [llength $unnamed] of them unnamed, [llength $taps] taps, [llength $macros] macros"

# Give the macros and output ports their units
foreach macro $macros {
    set endpoint_unit([$macro getId]) [dict get $unit_prefixes [lindex [split [$macro getName] .] 0]]
}
set port_prefixes {
    dec_out_ output
    dec_soft_ soft_store
    cfg_ control
    scan_ scan
}
foreach bterm [$block getBTerms] {
    foreach {prefix port_unit} $port_prefixes {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $prefix* [$bterm getName]]} {
            set endpoint_unit(port:[$bterm getName]) $port_unit
        }
    }
}

# Link every unnamed gate to the unnamed gates and endpoints that it drives.
# Synthesis names, repair buffers and hold cells carry no unit, so they take
# the unit of what they drive.
foreach id $unnamed {
    set sinks($id) {}
    set ends($id) {}
    foreach net $outputs($id) {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [[$iterm getInst] getId]
            if {[info exists endpoint_unit($sink)]} {
                if {$endpoint_unit($sink) ne ""} {
                    lappend ends($id) $sink $endpoint_unit($sink)
                }
            } elseif {![info exists unit($sink)]} {
                lappend sinks($id) $sink
            }
        }
        foreach bterm [$net getBTerms] {
            set key port:[$bterm getName]
            if {[info exists endpoint_unit($key)]} {
                lappend ends($id) $key $endpoint_unit($key)
            }
        }
    }
}

# Walk forward from one unnamed gate, level by level, and count the units of
# the distinct registers, kept cells and ports that it reaches.
proc walk_unit {id limit} {
    global sinks ends
    set seen [dict create $id 1]
    set counts [dict create]
    set frontier [list $id]
    for {set level 0} {$level < $limit && [llength $frontier]} {incr level} {
        set following {}
        foreach node $frontier {
            foreach {key unit} $ends($node) {
                if {![dict exists $seen $key]} {
                    dict set seen $key 1
                    dict incr counts $unit
                }
            }
            foreach sink $sinks($node) {
                if {![dict exists $seen $sink]} {
                    dict set seen $sink 1
                    lappend following $sink
                }
            }
        }
        set frontier $following
    }
    set best shared
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# Give each unnamed gate the most frequent unit that it reaches
set depth_limit 16
foreach id $unnamed {
    set unit($id) [walk_unit $id $depth_limit]
}
puts "image: unnamed gates attributed within $depth_limit levels"

# Write the die, macros, taps, cells, marked cells and pins in database units
set file [open $::env(DATR_BOXES) w]
puts $file "units - [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst $macros {
    set box [$inst getBBox]
    puts $file "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst $taps {
    set box [$inst getBBox]
    puts $file "tap - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set mark [expr {[info exists ::env(DATR_MARK)] ? $::env(DATR_MARK) : ""}]
set marked {}
set counts [dict create]
foreach inst $cells {
    set id [$inst getId]
    dict incr counts $unit($id)
    set box [$inst getBBox]
    puts $file "cell $unit($id) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$mark ne "" && [string match $mark [$inst getName]]} {
        lappend marked "mark $unit($id) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach line $marked {
    puts $file $line
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $file "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $file

# Report the cells per unit
foreach name {capture sample_store soft_store fetch interp loop output control clock scan shared} {
    puts [format "image: %-12s %6d cells" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
if {$mark ne ""} {
    puts "image: [llength $marked] cells match '$mark'"
}
puts "image: boxes in $::env(DATR_BOXES) after [expr {([clock milliseconds] - $start) / 1000.0}] s"
