# DATR clock tree report

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/sta_session.tcl
source [file dirname [info script]]/../flow/clock_balance.tcl
set script [file normalize [info script]]
set report_name clock_report
set corners {SS TT FF}
set domains {func {clk_core clk_cfg clk_dec} shift scan_clk}

# Check the inputs
set odb_file [setting DATR_ODB ""]
set skew_limit [setting DATR_SKEW_LIMIT $cts(skew_limit)]
set insertion_limit [setting DATR_INSERTION_LIMIT $cts(insertion_limit)]
set spef_file [setting DATR_SPEF ""]
require database $odb_file
set parasitics [parasitics_source $spef_file]

# Measure every domain of one corner and mode
proc measure {corner mode part_file} {
    global platform cts domains skew_limit insertion_limit

    set start [clock seconds]
    load_session $corner $mode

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

serve_session

# Run the sessions
set report_file [setting DATR_REPORT [file dirname $odb_file]/reports/clock_report.txt]
run_sessions $corners [dict keys $domains] $report_file [list \
    "$odb_file, limits $skew_limit ps skew and $insertion_limit ps insertion" "parasitics $parasitics"]

# Collect every domain at every corner
set lines {}
set failures {}
set over 0
foreach corner $corners {
    dict for {mode clocks} $domains {
        set measured {}
        read_rows $corner $mode 6 line {
            lassign $line - - - clock pass text
            lappend measured $clock
            lappend lines $text
            if {!$pass} {
                incr over
            }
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
