# DATR hand-off view checks

set check $::env(DATR_CHECK)
set file $::env(DATR_FILE)
set failures {}
if {![file exists $file] || [file size $file] == 0} {
    puts "views_check: FAIL $check $file is missing or empty"
    exit 1
}
puts "views_check: $check $file ([file size $file] bytes)"

# Read a whole file
proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Note a miss and go on, so that one run lists every miss
proc fail {message} {
    lappend ::failures $message
}

# Run a command and note every warning or error that it prints, except
# those that match one of the known patterns
proc quiet {what command {known {}}} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        fail "$what: $message"
    }
    set warnings {}
    set expected 0
    foreach warning [regexp -all -inline -line {^.*(?:WARNING|ERROR) \w+-\d+.*$} $messages] {
        if {[llength [lmap pattern $known {expr {[regexp $pattern $warning] ? 1 : [continue]}}]]} {
            incr expected
        } else {
            lappend warnings $warning
        }
    }
    if {$expected} {
        puts "views_check: $what gave $expected known warnings"
    }
    if {[llength $warnings]} {
        fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    return [expr {!$failed}]
}

# Compare two dicts of port name and direction
proc compare_ports {found expected what} {
    set missing [lsort [lmap name [dict keys $expected] {expr {[dict exists $found $name] ? [continue] : $name}}]]
    set extra [lsort [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]]
    set turned {}
    dict for {name direction} $found {
        if {[dict exists $expected $name] && [dict get $expected $name] ne $direction} {
            lappend turned "$name $direction"
        }
    }
    foreach {label names} [list missing $missing extra $extra "wrong direction" $turned] {
        if {[llength $names]} {
            fail "$what: [llength $names] ports $label, first: [lrange $names 0 4]"
        }
    }
    puts "views_check: $what has [dict size $found] ports against [dict size $expected]"
}

# Allow signal pins on the flow's signal layers only
if {![regexp {^M(\d)-M(\d)$} $floorplan(signal_layers) -> low high]} {
    error "views_check: signal layers $floorplan(signal_layers) are not understood"
}
set signal_layers "^M\[$low-$high\]\$"

# Take the ports and cells of the routed database as the reference
set reference [odb::dbDatabase_create]
odb::read_db $reference $odb_file
set reference_block [[$reference getChip] getBlock]
set signal_ports [dict create]
set supply_ports [dict create]
foreach bterm [$reference_block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_ports [$bterm getName] [$bterm getSigType]
    } else {
        dict set signal_ports [$bterm getName] $direction
    }
}
set logical_cells 0
set all_cells 0
set physical_masters [dict create]
foreach inst [$reference_block getInsts] {
    incr all_cells
    set master [$inst getMaster]
    set signals [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
    if {$signals} {
        incr logical_cells
    } else {
        dict set physical_masters [$master getName] 1
    }
}

switch $check {
    spef {
        # Parse it onto the routed database and look for unannotated nets
        read_db $odb_file
        read_libraries
        quiet read_spef {read_spef $file}
        utl::teeStringBegin
        report_parasitic_annotation -report_unannotated
        set report [utl::teeStringEnd]
        if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
            $report -> unannotated drivers partial partial_drivers]} {
            fail "report_parasitic_annotation is not understood"
        } else {
            # Drivers of nets without a load have nothing to annotate
            set block [ord::get_db_block]
            set missing {}
            set unloaded 0
            foreach name [regexp -all -inline -line {^ \S+$} $drivers] {
                set name [string trim $name]
                set term [expr {[string first / $name] >= 0 ? [$block findITerm $name] : [$block findBTerm $name]}]
                set loads 0
                if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                    set net [$term getNet]
                    set loads [llength [concat [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
                        [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]]
                }
                if {$loads} {
                    lappend missing $name
                } else {
                    incr unloaded
                }
            }
            puts "views_check: $unannotated drivers unannotated, $unloaded of them without a load"
            if {[llength $missing]} {
                fail "[llength $missing] loaded drivers unannotated, first: [lrange $missing 0 4]"
            }
            if {$partial} {
                set names [lmap name [regexp -all -inline -line {^ \S+$} $partial_drivers] {string trim $name}]
                fail "$partial drivers partially annotated, first: [lrange $names 0 4]"
            }
        }

        # Every signal port must be listed
        set text [read_text $file]
        if {![regexp {\*PORTS\n(.*?)\n\n?\*} $text -> section]} {
            fail "no *PORTS section"
        } else {
            set names [dict create]
            regexp {\*NAME_MAP\n(.*?)\n\n?\*} $text -> map
            if {[info exists map]} {
                foreach {index name} $map {
                    dict set names $index $name
                }
            }
            set found [dict create]
            foreach line [split $section \n] {
                if {![regexp {^(\S+) ([IOB])$} $line -> name direction]} {
                    fail "*PORTS line not understood: $line"
                    continue
                }
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                dict set found [string map {\\ {}} $name] [dict get {I input O output B inout} $direction]
            }
            compare_ports $found $signal_ports "*PORTS"
        }
    }

    lef {
        read_lef $platform(tech_lef)
        quiet read_lef {read_lef -library $file}
        set master [[ord::get_db] findMaster datr]
        if {$master eq "NULL"} {
            fail "no macro datr"
        } else {
            # Ports, directions and supplies
            set found [dict create]
            set found_supplies [dict create]
            set die [$reference_block getDieArea]
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                set layers {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
                set layers [lsort -unique $layers]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    dict set found_supplies $name [$mterm getSigType]
                    if {[lsearch -not -inline -all -regexp $layers {^M[89]$}] ne "" || ![llength $layers]} {
                        fail "supply $name on layers {$layers}, not M8 or M9"
                    }
                } else {
                    dict set found $name [string tolower [$mterm getIoType]]
                    if {[lsearch -not -inline -all -regexp $layers $signal_layers] ne "" || ![llength $layers]} {
                        fail "$name on layers {$layers}, not $floorplan(signal_layers)"
                    }
                }
            }
            compare_ports $found $signal_ports "LEF signal pins"
            compare_ports $found_supplies $supply_ports "LEF supply pins"

            # Size and obstructions
            if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
                fail "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
            }
            set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
            for {set level 1} {$level <= $high} {incr level} {
                if {"M$level" ni $blocked} {
                    fail "no obstruction on M$level"
                }
            }
            puts "views_check: obstructions on $blocked"
        }
    }

    liberty {
        quiet read_liberty {read_liberty $file}
        set name [file rootname [file tail $file]]
        set cells [get_lib_cells -quiet $name/datr]
        if {![llength $cells]} {
            fail "no cell datr in library $name"
        } else {
            set found [dict create]
            foreach pin [get_lib_pins $name/datr/*] {
                if {[$pin is_bus]} continue
                dict set found [get_name $pin] [get_property $pin direction]
            }
            compare_ports $found $signal_ports "Liberty pins"

            # Supplies must be supply pins, not signals
            set text [read_text $file]
            set found [dict create]
            foreach {- name type} [regexp -all -inline {pg_pin\("(\w+)"\) \{\s*voltage_name : \w+;\s*pg_type : primary_(\w+);} $text] {
                dict set found $name [string toupper $type]
            }
            compare_ports $found $supply_ports "Liberty supply pins"

            # The model must hold every kind of arc
            foreach arc {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
                set count [regexp -all "timing_type : $arc;" $text]
                if {!$count} {
                    fail "no $arc arc"
                }
                puts "views_check: $count $arc arcs"
            }
            foreach clock {clk_core clk_cfg clk_dec} {
                if {![regexp "pin\\(\"$clock\"\\) \{\[^\}\]*clock : true;" $text]} {
                    fail "$clock is not a clock pin"
                }
            }
        }
    }

    netlist {
        # The macros' Liberty has no supply pins, and taps, fill and decap
        # have no Liberty at all, which only matters to a netlist with supplies
        set known {}
        if {[string match *_pg.v $file]} {
            foreach inst [$reference_block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    lappend known "STA-0201.*[string map {. \\.} [$inst getName]] +port (VDD|VSS) not found"
                }
            }
            foreach master [dict keys $physical_masters] {
                lappend known "ORD-2011\\\] LEF master $master has no liberty cell"
            }
        }
        read_kit
        quiet read_verilog {read_verilog $file}
        quiet link_design {link_design datr} $known
        set block [ord::get_db_block]
        if {$block ne "NULL"} {
            set found [dict create]
            set expected $signal_ports
            set cells $logical_cells
            if {[string match *_pg.v $file]} {
                set expected [dict merge $signal_ports [dict map {name type} $supply_ports {string cat inout}]]
                set cells $all_cells
            }
            foreach bterm [$block getBTerms] {
                dict set found [$bterm getName] [string tolower [$bterm getIoType]]
            }
            compare_ports $found $expected "netlist ports"
            set count [llength [$block getInsts]]
            if {$count != $cells} {
                fail "$count instances against $cells in the database"
            }
            puts "views_check: $count instances"
        }
    }

    pins {
        # Take the ports from the netlist view
        read_lef $platform(tech_lef)
        foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] {
            read_lef $lef
        }
        read_verilog $views/datr.v
        link_design datr
        set netlist_ports [dict create]
        foreach bterm [[ord::get_db_block] getBTerms] {
            dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
        }

        # Read every row and hold it to its edge and order
        set rows [split [string trim [read_text $file]] \n]
        if {[lindex $rows 0] ne "edge,index,port,direction,layer,position_um,clock_domain"} {
            fail "header is [lindex $rows 0]"
        }
        set found [dict create]
        set last [dict create]
        set line 1
        foreach row [lrange $rows 1 end] {
            incr line
            set fields [split $row ,]
            if {[llength $fields] != 7} {
                fail "line $line has [llength $fields] fields: $row"
                continue
            }
            lassign $fields edge index port direction layer position domain
            if {$edge ni {north east south west} || ![string is integer -strict $index] || $domain eq ""
                || ![string is double -strict $position] || ![regexp $signal_layers $layer]} {
                fail "line $line is not understood: $row"
                continue
            }
            if {[dict exists $found $port]} {
                fail "$port is listed twice"
            }
            dict set found $port $direction
            lassign [expr {[dict exists $last $edge] ? [dict get $last $edge] : {0 -1}}] last_index last_position
            if {$index != $last_index + 1 || $position < $last_position} {
                fail "line $line is out of order on the $edge edge: $row"
            }
            dict set last $edge [list $index $position]
        }
        compare_ports $found $netlist_ports "pin table"
    }

    sdc {
        set mode [lindex [split [file rootname [file tail $file]] _] end]
        set text [read_text $file]
        if {[regexp -line {^\s*source\s.*$} $text source]} {
            fail "it still sources a file: $source"
        }

        # Time the routed layout with the resolved file alone and compare
        # every group's slack with the committed file's
        set corners {SS TT FF}
        read_db $odb_file
        read_libraries $corners
        foreach corner $corners {
            read_spef -corner $corner $spef_file
        }
        if {[quiet read_sdc {read_sdc $file}]} {
            # Write it again and compare the lines, since a constraint that
            # read differently would show here first. write_sdc lists some
            # objects in no fixed order, so the lines are compared sorted.
            set again $work/datr_$mode.again.sdc
            write_sdc -no_timestamp $again
            set written [lsort [lrange [split [string trim $text] \n] 2 end]]
            set rewritten [lsort [split [string trim [read_text $again]] \n]]
            if {$written ne $rewritten} {
                set lost [lmap line $written {expr {$line in $rewritten ? [continue] : $line}}]
                set gained [lmap line $rewritten {expr {$line in $written ? [continue] : $line}}]
                fail "written again, [llength $lost] lines differ, first '[lindex $lost 0]' against '[lindex $gained 0]'"
            } else {
                puts "views_check: [llength $written] lines written again unchanged"
            }

            set figures [slack_figures $corners]
            set expected [split [string trim [read_text $work/datr_$mode.slack]] \n]
            if {[llength $figures] != [llength $expected]} {
                fail "[llength $figures] slack figures against [llength $expected] from the committed file"
            }
            foreach figure $figures reference $expected {
                lassign $figure corner side group slack
                if {[catch {llength $reference} fields] || $fields != 4} {
                    fail "slack line not understood: $reference"
                    continue
                }
                if {[lrange $reference 0 2] ne [lrange $figure 0 2]} {
                    fail "slack of $corner $side $group stands against [lrange $reference 0 2]"
                    continue
                }
                set reference_slack [lindex $reference 3]
                set numbers [expr {[string is double -strict $slack] && [string is double -strict $reference_slack]}]
                if {$numbers ? abs($slack - $reference_slack) > 0.05 : $slack ne $reference_slack} {
                    fail "$corner $side $group slack $slack ps against $reference_slack ps"
                }
            }
            puts "views_check: [llength $figures] slack figures compared"

            # Count the timed hold endpoints with both files. Each register
            # is checked once in every mode, on D or on SI, so a mode with
            # clearly fewer than func mode has lost clocks.
            set corner [lindex $corners 0]
            set count [hold_endpoints $corner]
            set counts [dict create]
            foreach counted [lsort -unique [list func $mode]] {
                set path $work/datr_$counted.endpoints
                if {![file exists $path] || [scan [read_text $path] "%s %d" at number] != 2 || $at ne $corner} {
                    fail "no count of $corner hold endpoints for $counted mode in $path"
                    continue
                }
                dict set counts $counted $number
            }
            if {[dict size $counts] == [llength [lsort -unique [list func $mode]]]} {
                set committed [dict get $counts $mode]
                set reference [dict get $counts func]
                puts "views_check: $count cell pins end a timed hold path at $corner, $committed with the committed file, $reference in func mode"
                if {$count != $committed} {
                    fail "$count timed hold endpoints at $corner against $committed with the committed file"
                }
                foreach {label number} [list resolved $count committed $committed] {
                    if {$number < $handoff(hold_endpoint_share) * $reference} {
                        fail "$number timed hold endpoints at $corner with the $label $mode file, against $reference in func mode"
                    }
                }
            }
        }
    }

    gds {
        # Walk the records, collecting structure names and text labels
        set stream [open $file rb]
        set data [read $stream]
        close $stream
        set size [string length $data]
        set position 0
        set structures {}
        set labels [dict create]
        set first ""
        set records 0
        while {$position < $size} {
            if {[binary scan $data @${position}Sucu length type] != 2 || $length < 4} {
                fail "record at byte $position is broken"
                break
            }
            if {$type == 0x06 || $type == 0x19} {
                binary scan $data @[expr {$position + 4}]a[expr {$length - 4}] value
                set value [string trimright $value \0]
                if {$type == 0x06} {
                    lappend structures $value
                } else {
                    dict set labels $value 1
                }
            }
            if {$first eq ""} {
                set first $type
            }
            set last $type
            incr records
            incr position $length
            if {$type == 0x04} break
        }
        if {$first ne 0} {
            fail "it does not begin with a HEADER record"
        }
        if {$records && $last != 0x04} {
            fail "it ends at byte $size without an ENDLIB record"
        }
        if {"datr" ni $structures} {
            fail "no structure datr among [llength $structures]"
        }
        set unlabelled [lmap port [dict keys $signal_ports] {expr {[dict exists $labels $port] ? [continue] : $port}}]
        if {[llength $unlabelled]} {
            fail "[llength $unlabelled] ports without a label, first: [lrange $unlabelled 0 4]"
        }
        puts "views_check: $records records, [llength $structures] structures, [dict size $labels] labels"
    }

    default {
        fail "no check named $check"
    }
}

foreach failure $failures {
    puts "views_check: FAIL $check $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "views_check: PASS $check $file"
