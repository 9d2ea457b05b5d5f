# DATR clock tree report

source [file dirname [info script]]/../flow/settings.tcl
set script [file normalize [info script]]
set corners {SS TT FF}
set domains {func {clk_core clk_cfg clk_dec} shift scan_clk}

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Check the inputs
set odb_file [setting DATR_ODB ""]
set skew_limit [setting DATR_SKEW_LIMIT $cts(skew_limit)]
set insertion_limit [setting DATR_INSERTION_LIMIT $cts(insertion_limit)]
set spef_file [setting DATR_SPEF ""]
set estimate [expr {[setting DATR_ESTIMATE 0] eq "1"}]
if {$odb_file eq "" || ![file exists $odb_file]} {
    fail "database: '$odb_file' is missing"
}
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        fail "parasitics: $spef_file is missing"
    }
    set parasitics "extracted, $spef_file"
} elseif {$estimate} {
    set parasitics "ESTIMATED FROM PLACEMENT (DATR_ESTIMATE=1, clock wires on $cts(wire_layer)), NOT FOR SIGN-OFF"
} else {
    fail "parasitics: set DATR_SPEF to the routed design's SPEF, or DATR_ESTIMATE=1 to estimate them for development"
}

# Measure every domain of one corner and mode
proc measure {corner mode part_file} {
    global platform cts odb_file spef_file script domains skew_limit insertion_limit

    set start [clock seconds]
    set sdc_file [file dirname $script]/../constraints/datr_$mode.sdc
    if {![file exists $sdc_file]} {
        error "constraints: $sdc_file is missing"
    }

    # Load the tree with the corner's Liberty alone
    read_db $odb_file
    suppress_message STA 1212
    set libs [string map [list _$platform(corner)_ _${corner}_] $platform(libs)]
    foreach lib [concat $libs $platform(macro_libs)] {
        if {![file exists $lib]} {
            error "Liberty: $lib is missing"
        }
        read_liberty $lib
    }
    if {$spef_file ne ""} {
        read_spef $spef_file
    } else {
        source $platform(rc)
        set_wire_rc -clock -layer $cts(wire_layer)
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    if {$spef_file ne ""} {
        read_spef $spef_file
        check_annotation
    } else {
        estimate_parasitics -placement
    }
    if {$mode eq "shift"} {
        puts "clock_report: $corner $mode [release_clock_gates]"
    }
    puts "clock_report: $corner $mode loaded in [expr {[clock seconds] - $start}] s"

    # Collect register and macro clock pins
    set sinks [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $cts(macro_clock_pins)} {
                lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    set sinks [lsort -unique $sinks]

    # Measure each domain of the mode
    set part [open $part_file w]
    foreach clock [dict get $domains $mode] {
        set arrivals {}
        set macro_arrivals {}
        foreach pin $sinks {
            set arrival [clock_arrival $pin $clock]
            if {$arrival eq ""} continue
            lappend arrivals [list $arrival [get_full_name $pin]]
            if {[[[$pin instance] liberty_cell] name] in $platform(macros)} {
                lappend macro_arrivals $arrival
            }
        }
        if {![llength $arrivals]} {
            puts "clock_report: FAIL $corner $mode $clock reaches no register"
            continue
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set total 0.0
        foreach entry $arrivals {
            set total [expr {$total + [lindex $entry 0]}]
        }
        set mean [expr {$total / [llength $arrivals]}]
        set skew [expr {$latest - $earliest}]
        set pass [expr {$skew <= $skew_limit && $latest <= $insertion_limit}]
        set macro_text ""
        if {[llength $macro_arrivals]} {
            set macro_text [format ", macros %.1f to %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
        }
        set line [format "%s %s %-5s %-8s %5d sinks, insertion %.1f ps, skew %.1f ps, mean %.1f ps%s" \
            [expr {$pass ? "PASS" : "FAIL"}] $corner $mode $clock [llength $arrivals] $latest $skew $mean $macro_text]
        puts "clock_report: $line"
        puts "clock_report:   earliest $earliest_pin, latest $latest_pin"
        puts $part [list row $corner $mode $clock $pass $line]
    }
    puts $part [list end $corner $mode]
    close $part
    puts "clock_report: $corner $mode done in [expr {[clock seconds] - $start}] s"
}

# Stop on a driven net that the SPEF leaves without parasitics. Drivers
# without loads (dummy clock loads, unused macro outputs and ports) are
# allowed, since the extractor writes no net for them.
proc check_annotation {} {
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::teeStringEnd]
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        error "report_parasitic_annotation gave no driver counts"
    }
    set missing {}
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [lindex [get_pins -quiet $name] 0]
        }
        if {$pin eq "" || $pin eq "NULL"} {
            error "report_parasitic_annotation names $name, which is not in the design"
        }
        set pins [$pin connected_pin_iterator]
        set loaded 0
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                set loaded 1
            }
        }
        $pins finish
        if {$loaded} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] driven nets have no parasitics in the SPEF, for example [lrange $missing 0 4]"
    }
}

# Latest arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {pin clock} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "* $clock ^ (clock prop*" [$path tag]]} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return $latest
}

# Take the scan enable off the clock gates. OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, which would leave the registers
# behind every gate off the tree in shift mode. Every other load of scan_en
# keeps the constant, and a gate with SE high passes the clock in silicon.
proc release_clock_gates {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        error "scan_en port is missing"
    }
    set pending [list [$port getNet]]
    set loads {}
    set gates 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                incr gates
            } else {
                lappend loads [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $loads
    return "scan_en held at 1 on [llength $loads] pins and released on $gates clock gates"
}

# Measure one session and leave
if {[info exists ::env(DATR_CORNER)]} {
    if {[catch {measure $::env(DATR_CORNER) $::env(DATR_MODE) $::env(DATR_PART)} message]} {
        puts "clock_report: FAIL $::env(DATR_CORNER) $::env(DATR_MODE): $message"
        exit 1
    }
    exit 0
}

# Run one session per corner and mode, a few at a time
set report_file [setting DATR_REPORT [file dirname $odb_file]/reports/clock_report.txt]
set part_dir [file rootname $report_file]
file mkdir $part_dir
set jobs [expr {min(3, max(1, [setting DATR_JOBS 1]))}]
set threads [setting DATR_THREADS 4]
puts "clock_report: $odb_file, limits $skew_limit ps skew and $insertion_limit ps insertion"
puts "clock_report: parasitics $parasitics"
puts "clock_report: [llength $corners] corners and [dict size $domains] modes, $jobs sessions at a time, logs in $part_dir"

set queue {}
foreach corner $corners {
    foreach mode [dict keys $domains] {
        lappend queue [list $corner $mode]
        file delete -force $part_dir/${corner}_$mode.txt
    }
}
set running 0
set session_failures {}

proc start_next {} {
    global queue running part_dir threads script
    if {![llength $queue]} return
    set queue [lassign $queue next]
    lassign $next corner mode
    set ::env(DATR_CORNER) $corner
    set ::env(DATR_MODE) $mode
    set ::env(DATR_PART) $part_dir/${corner}_$mode.txt
    set log [open $part_dir/${corner}_$mode.log w]
    set channel [open |[list openroad -exit -no_init -threads $threads $script 2>@1] r]
    unset ::env(DATR_CORNER) ::env(DATR_MODE) ::env(DATR_PART)
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list session_output $channel $log $corner $mode]
    incr running
}

proc session_output {channel log corner mode} {
    global running session_failures
    if {[gets $channel line] >= 0} {
        puts $log $line
        if {[string match clock_report:* $line] || [string match {\[ERROR*} $line]} {
            puts $line
        }
        return
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
        lappend session_failures "$corner $mode"
    }
    close $log
    incr running -1
    start_next
    if {!$running} {
        set ::finished 1
    }
}

for {set index 0} {$index < $jobs} {incr index} {
    start_next
}
vwait finished

# Collect every domain at every corner
set lines {}
set failures {}
set over 0
foreach corner $corners {
    dict for {mode clocks} $domains {
        set part_file $part_dir/${corner}_$mode.txt
        if {"$corner $mode" in $session_failures || ![file exists $part_file]} {
            lappend failures "$corner $mode session failed, see $part_dir/${corner}_$mode.log"
            continue
        }
        set channel [open $part_file]
        set ended 0
        set measured {}
        while {[gets $channel line] >= 0} {
            if {[lindex $line 0] eq "end" && [llength $line] == 3} {
                set ended 1
            } elseif {[lindex $line 0] eq "row" && [llength $line] == 6} {
                lassign $line - - - clock pass text
                lappend measured $clock
                lappend lines $text
                if {!$pass} {
                    incr over
                }
            } else {
                lappend failures "$part_file: unparsed line: $line"
            }
        }
        close $channel
        if {!$ended} {
            lappend failures "$corner $mode results are incomplete"
        }
        foreach clock $clocks {
            if {$clock ni $measured} {
                lappend failures "$corner $mode $clock was not measured"
            }
        }
    }
}
if {$over} {
    lappend failures "$over domains over the limits"
}

set report [open $report_file w]
puts $report "DATR clock report"
puts $report "database  $odb_file"
puts $report "parasitics  $parasitics"
puts $report "limits  $skew_limit ps skew, $insertion_limit ps insertion"
puts $report ""
foreach line $lines {
    puts $report $line
}
puts $report ""
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
    puts $report "  $failure"
}
close $report
puts "clock_report: summary in $report_file"

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock_report: FAIL, $failure"
    }
    exit 1
}
puts "clock_report: PASS"
