# DATR clock tree report

source [file dirname [info script]]/../flow/settings.tcl
set odb_file $::env(DATR_ODB)
set skew_limit [expr {[info exists ::env(DATR_SKEW_LIMIT)] ? $::env(DATR_SKEW_LIMIT) : $cts(skew_limit)}]
set insertion_limit [expr {[info exists ::env(DATR_INSERTION_LIMIT)] ? $::env(DATR_INSERTION_LIMIT) : $cts(insertion_limit)}]
if {![file exists $odb_file]} {
    puts "clock_report: FAIL database: $odb_file is missing"
    exit 1
}

# Load the tree with the flow's libraries and constraints
set ::env(DATR_OUT) [file dirname $odb_file]
source [file dirname [info script]]/../flow/load.tcl
if {[catch {
    read_db $odb_file
    read_libraries
    set ::clock_tree_built 1
    read_constraints
    source $platform(rc)
    set_wire_rc -clock -layer $cts(wire_layer)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} message]} {
    puts "clock_report: FAIL load: $message"
    exit 1
}
puts "clock_report: $odb_file, limits $skew_limit ps skew and $insertion_limit ps insertion"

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

# Collect register and macro clock pins
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $cts(macro_clock_pins)} {
            lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set sinks [lsort -unique $sinks]

# Measure each domain in func mode and scan_clk in shift mode
set failures 0
foreach {mode scan_mode clocks} {func 0 {clk_core clk_cfg clk_dec} shift 1 scan_clk} {
    set_case_analysis $scan_mode [get_ports scan_mode]
    foreach clock $clocks {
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
            puts "clock_report: FAIL $mode $clock reaches no register"
            incr failures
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
        if {!$pass} {
            incr failures
        }
        set macro_text ""
        if {[llength $macro_arrivals]} {
            set macro_text [format ", macros %.1f to %.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
        }
        puts [format "clock_report: %s %-5s %-8s %5d sinks, insertion %.1f ps, skew %.1f ps, mean %.1f ps%s" \
            [expr {$pass ? "PASS" : "FAIL"}] $mode $clock [llength $arrivals] $latest $skew $mean $macro_text]
        puts "clock_report:   earliest $earliest_pin, latest $latest_pin"
    }
    unset_case_analysis [get_ports scan_mode]
}

if {$failures} {
    puts "clock_report: FAIL, $failures domains over the limits"
    exit 1
}
puts "clock_report: PASS"
