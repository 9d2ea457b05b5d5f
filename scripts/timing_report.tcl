# DATR post-route timing report

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/sta_session.tcl
set script [file normalize [info script]]
set report_name timing_report
set corners {SS TT FF}
set modes {func shift}

# Check the inputs
set odb_file [setting DATR_ODB ""]
set spef_file [setting DATR_SPEF ""]
require database $odb_file
set parasitics [parasitics_source $spef_file]

# Worst slack of a path group and its endpoint, or "none"
proc worst_path {delay group} {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# Measure every path group of one corner and mode
proc measure {corner mode part_file} {
    set start [clock seconds]
    load_session $corner $mode
    set part [open $part_file w]
    set groups [lmap group [sta::path_group_names] {expr {$group in {unconstrained} ? [continue] : $group}}]
    foreach group $groups {
        foreach delay {max min} {
            set worst [worst_path $delay $group]
            if {$worst eq "none"} continue
            lassign $worst slack endpoint
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            puts [format "timing_report: %s %-5s %-6s %-24s %8.1f ps at %s" $corner $mode $check $group $slack $endpoint]
            puts $part [list row $corner $mode $check $group $slack $endpoint]
        }
    }
    puts $part [list end $corner $mode]
    close $part
    puts "timing_report: $corner $mode done in [expr {[clock seconds] - $start}] s"
}

serve_session

# Run the sessions
set report_file [setting DATR_REPORT [file dirname $odb_file]/reports/timing_report.txt]
run_sessions $corners $modes $report_file [list "$odb_file, one corner and one mode a session" "parasitics $parasitics"]

# Collect the worst slack of each check per corner and mode
set failures {}
set lines {}
foreach corner $corners {
    foreach mode $modes {
        set worst [dict create]
        read_rows $corner $mode 7 row {
            lassign $row - - - check group slack endpoint
            if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack $group $endpoint]
            }
        }
        foreach check {setup hold} {
            if {![dict exists $worst $check]} {
                lappend failures "$corner $mode has no $check path"
                continue
            }
            lassign [dict get $worst $check] slack group endpoint
            lappend lines [format "%-3s %-5s %-5s %8.1f ps  %-24s %s" $corner $mode $check $slack $group $endpoint]
            if {$slack < 0} {
                lappend failures "$corner $mode $check slack $slack ps at $endpoint"
            }
        }
    }
}

set report [open $report_file w]
puts $report "DATR timing report"
puts $report "database  $odb_file"
puts $report "parasitics  $parasitics"
puts $report ""
puts $report "corner mode check slack group endpoint"
foreach line $lines {
    puts $report $line
    puts "timing_report: $line"
}
puts $report ""
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
    puts $report "  $failure"
}
close $report
puts "timing_report: summary in $report_file"

if {[llength $failures]} {
    foreach failure $failures {
        puts "timing_report: FAIL, $failure"
    }
    exit 1
}
puts "timing_report: PASS"
