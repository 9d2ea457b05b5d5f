# DATR hold report by group

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/sta_session.tcl
set script [file normalize [info script]]
set report_name hold_report
set corners {SS TT FF}
set modes {func shift}

# Check the inputs
set odb_file [setting DATR_ODB ""]
set chains_file [setting DATR_CHAINS [file dirname $odb_file]/scan_chains.txt]
set spef_file [setting DATR_SPEF ""]
require database $odb_file
require "chain list" $chains_file
set parasitics [parasitics_source $spef_file]

# Measure one corner and mode
proc measure {corner mode part_file} {
    global cts chains_file

    set start [clock seconds]
    load_session $corner $mode

    set block [ord::get_db_block]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set rows {}

    # Sort the registers and macros by the tree that clocks them
    set clock_pins [concat {CLK} $cts(macro_clock_pins)]
    set domain_pins [dict create]
    set domain_insts [dict create]
    set data_pins [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
        } elseif {![is_register $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name in $clock_pins} {
                set domain [clock_domain [$iterm getNet]]
                dict lappend domain_pins $domain [sta::find_pin [$inst getName]/$pin_name]
                dict lappend domain_insts $domain $inst
            } elseif {![[$inst getMaster] isBlock]} {
                dict lappend data_pins $inst [sta::find_pin [$inst getName]/$pin_name]
            }
        }
    }
    foreach domain {clk_core clk_cfg} {
        if {![dict exists $domain_pins $domain]} {
            error "no register is clocked by the $domain tree"
        }
    }
    if {[dict exists $domain_pins ""]} {
        puts "hold_report: $corner $mode note [llength [dict get $domain_pins {}]] clock pins reach no clock mux"
    }

    # Trace every hold cell's fan-out to the endpoints it delays
    set holds_at [dict create]
    set hold_total 0
    set hold_total_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || !([string match hold* [$inst getName]] || [regexp {^(HB|DLY)} [$master getName]])} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
        set hold_area([$inst getName]) $area
        incr hold_total
        set hold_total_area [expr {$hold_total_area + $area}]
        foreach endpoint [fanout_endpoints $inst] {
            dict lappend holds_at $endpoint [$inst getName]
        }
    }
    puts [format "hold_report: %s %s %d hold cells, %.1f um2" $corner $mode $hold_total $hold_total_area]

    # Group a: clk_core and clk_cfg paths in both directions
    foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
        set targets {}
        foreach inst [dict get $domain_insts $to] {
            if {[dict exists $data_pins $inst]} {
                lappend targets {*}[dict get $data_pins $inst]
            }
        }
        set paths [find_timing_paths -path_delay min -from [dict get $domain_pins $from] -to $targets \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
        set endpoints {}
        foreach path $paths {
            lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
        lappend rows [summary core/cfg "$from to $to" $endpoints]
    }

    # Group b: every macro input, by macro and clock port
    foreach name [lsort [lmap inst $macros {$inst getName}]] {
        set inst [$block findInst $name]
        set cell [get_lib_cells */[[$inst getMaster] getName]]
        if {![llength $cell]} {
            error "[$inst getName] has no Liberty cell"
        }
        set ports [dict create]
        foreach arc_set [[lindex $cell 0] timing_arc_sets] {
            if {[$arc_set role] ne "hold"} continue
            dict set ports [[$arc_set from] name] [[$arc_set to] name] 1
        }
        if {![dict size $ports]} {
            error "[$inst getName] has no hold check in its Liberty"
        }
        foreach clock_port [lsort [dict keys $ports]] {
            set endpoints {}
            foreach port [dict keys [dict get $ports $clock_port]] {
                set pin [sta::find_pin [$inst getName]/$port]
                if {$pin eq "NULL"} {
                    error "[$inst getName]/$port is missing"
                }
                lappend endpoints [get_full_name $pin] [get_property $pin slack_min]
            }
            lappend rows [summary sram "[$inst getName] $clock_port" $endpoints]
        }
    }

    # Group c: scan segments, with the domain changes on a line of their own
    if {$mode eq "shift"} {
        lassign [read_chains $chains_file] chains changes
        set segments {}
        set crossings {}
        dict for {key entry} $chains {
            lassign $entry name changed
            set pin [sta::find_pin $name/SI]
            if {$pin eq "NULL"} {
                error "$name/SI from the chain list is not in the database"
            }
            if {$changed} {
                lappend crossings [get_full_name $pin] [get_property $pin slack_min]
            } else {
                lappend segments [get_full_name $pin] [get_property $pin slack_min]
            }
        }
        set latches 0
        foreach inst [$block getInsts] {
            if {![string match DLL* [[$inst getMaster] getName]]} continue
            set pin [sta::find_pin [$inst getName]/D]
            lappend crossings [get_full_name $pin] [get_property $pin slack_min]
            incr latches
        }
        if {$latches != $changes} {
            error "$latches lockup latches in the database, $changes domain changes in the chain list"
        }
        lappend rows [summary scan "segments" $segments]
        lappend rows [summary scan "domain changes ($changes lockup latches)" $crossings]
    }

    set outside [expr {$hold_total - [array size ::grouped]}]
    puts "hold_report: $corner $mode $outside hold cells delay no endpoint of these groups"

    set part [open $part_file w]
    foreach row $rows {
        puts $part $row
    }
    puts $part [list end $corner $mode]
    close $part
    puts "hold_report: $corner $mode done in [expr {[clock seconds] - $start}] s"
}

# Summarise one group line from its endpoint slacks
proc summary {group item endpoints} {
    upvar 1 holds_at holds_at hold_area hold_area corner corner mode mode
    set worst ""
    set worst_pin none
    set failing 0
    set timed 0
    set cells [dict create]
    foreach {name slack} $endpoints {
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
        if {$slack < 0} {
            incr failing
        }
        set key [string map {\\ {}} $name]
        if {[dict exists $holds_at $key]} {
            foreach cell [dict get $holds_at $key] {
                dict set cells $cell 1
            }
        }
    }
    set area 0.0
    foreach cell [dict keys $cells] {
        set area [expr {$area + $hold_area($cell)}]
    }
    set untimed [expr {[llength $endpoints] / 2 - $timed}]
    set worst_text [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    puts [format "hold_report: %s %s %-8s %-40s worst %8s ps, %5d endpoints, %4d failing, %4d hold cells, %.1f um2%s" \
        $corner $mode $group $item $worst_text $timed $failing [dict size $cells] $area \
        [expr {$untimed ? ", $untimed untimed" : ""}]]
    if {$worst ne ""} {
        puts "hold_report:   worst at $worst_pin"
    }
    foreach cell [dict keys $cells] {
        set ::grouped($cell) 1
    }
    return [list row $group $item $mode $corner $worst_text $timed $failing [dict size $cells] [format %.2f $area] $worst_pin]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]
}

# Find the clock mux that drives a clock net, through buffers and gates
proc clock_domain {net} {
    global floorplan domain_cache
    set visited {}
    set domain ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists domain_cache($name)]} {
            set domain $domain_cache($name)
            break
        }
        lappend visited $name
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set found ""
        foreach {clock mux} $floorplan(clock_muxes) {
            if {[string match $mux.* [$inst getName]]} {
                set found $clock
            }
        }
        if {$found ne ""} {
            set domain $found
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    foreach name $visited {
        set domain_cache($name) $domain
    }
    return $domain
}

# Collect the register and macro inputs that a cell reaches through logic
proc fanout_endpoints {inst} {
    set endpoints {}
    set pending [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [is_register $master]} {
                lappend endpoints [string map {\\ {}} [$load getName]/[[$iterm getMTerm] getName]]
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $endpoints
}

# Read the chain list and mark the first flop after each domain change
proc read_chains {file} {
    set channel [open $file]
    set entries {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]] || ![string is integer -strict [lindex $line 1]]} {
            close $channel
            error "$file line $number is not 'chain order instance domain': $line"
        }
        lappend entries [split $line]
    }
    close $channel
    set chains [dict create]
    set changes 0
    set previous ""
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
        lassign $entry chain order name domain
        set changed [expr {[lindex $previous 0] eq $chain && [lindex $previous 3] ne $domain}]
        incr changes $changed
        if {[dict exists $chains [list $chain $order]]} {
            error "$file lists chain $chain position $order twice"
        }
        dict set chains [list $chain $order] [list $name $changed]
        set previous $entry
    }
    if {![dict size $chains]} {
        error "$file lists no flip-flop"
    }
    return [list $chains $changes]
}

serve_session

# Run the sessions
set report_file [setting DATR_REPORT [file dirname $odb_file]/reports/hold_report.txt]
run_sessions $corners $modes $report_file [list "$odb_file, parasitics $parasitics"]

# Collect the sessions into one table
set rows {}
set failures {}
foreach corner $corners {
    foreach mode $modes {
        set groups {}
        read_rows $corner $mode 11 line {
            lappend rows [lrange $line 1 end]
            lappend groups [lindex $line 1]
            if {[lindex $line 5] eq "none" || [lindex $line 6] == 0} {
                lappend failures "$corner $mode [lindex $line 1] [lindex $line 2] has no timed endpoint"
            }
        }
        set expected [expr {$mode eq "shift" ? {core/cfg sram scan} : {core/cfg sram}}]
        foreach group $expected {
            if {$group ni $groups} {
                lappend failures "$corner $mode has no $group line"
            }
        }
    }
}

# Order the lines by group, path, mode and corner
proc compare_rows {a b} {
    foreach index {0 1 2 3} order {{core/cfg sram scan} {} {func shift} {SS TT FF}} {
        set left [lindex $a $index]
        set right [lindex $b $index]
        set key [expr {[llength $order] ? [lsearch $order $left] - [lsearch $order $right] : [string compare $left $right]}]
        if {$key} {
            return $key
        }
    }
    return 0
}
set rows [lsort -command compare_rows $rows]

set report [open $report_file w]
set header [list "DATR hold report" "database  $odb_file" "parasitics  $parasitics" \
    "sram lines are estimates, since the macros have a typical Liberty only (derated 10%)" ""]
set format "%-8s %-50s %-5s %-6s %9s %9s %7s %10s %10s"
lappend header [format $format group paths mode corner "worst ps" endpoints failing "hold cells" "area um2"]
foreach line $header {
    puts $report $line
    puts "hold_report: $line"
}
set negative 0
set misses {}
foreach row $rows {
    lassign $row group item mode corner worst endpoints failing cells area worst_pin
    if {$worst ne "none" && $worst < 0} {
        incr negative
        lappend misses [format "%-6s %-5s %-8s %8s  %s" $corner $mode $group $worst $worst_pin]
    }
    set line [format $format $group $item $mode $corner $worst $endpoints $failing $cells $area]
    puts $report $line
    puts "hold_report: $line"
}
if {$negative} {
    lappend failures "$negative lines with negative hold slack"
}

# Compare the worst of each mode and corner with the repair margin
puts $report ""
puts $report "worst hold of each mode and corner against the flow's repair margin of $eco(hold_margin) ps"
foreach mode $modes {
    foreach corner $corners {
        set worst ""
        foreach row $rows {
            lassign $row group item row_mode row_corner slack
            if {$row_mode ne $mode || $row_corner ne $corner || $slack eq "none"} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            lappend failures "no timed line in $mode at $corner"
            continue
        }
        set line [format "%-5s %-6s worst %7.1f ps, %s the margin" $mode $corner $worst \
            [expr {$worst >= $eco(hold_margin) ? "within" : [format "%.1f ps below" [expr {$eco(hold_margin) - $worst}]]}]]
        puts $report "  $line"
        puts "hold_report: $line"
    }
}
if {[llength $misses]} {
    puts $report ""
    puts $report "worst endpoint of each line with negative slack"
    foreach line $misses {
        puts $report "  $line"
    }
}
puts $report ""
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
    puts $report "  $failure"
}
close $report
puts "hold_report: table in $report_file"

if {[llength $failures]} {
    foreach failure $failures {
        puts "hold_report: FAIL $failure"
    }
    exit 1
}
puts "hold_report: PASS"
