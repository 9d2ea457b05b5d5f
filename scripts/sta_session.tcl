# DATR timing sessions

set session_dir [file dirname [file normalize [info script]]]

proc fail {message} {
    puts "$::report_name: FAIL $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc require {label file} {
    if {$file eq "" || ![file exists $file]} {
        fail "$label: '$file' is missing"
    }
}

# Name the source of the parasitics
proc parasitics_source {spef_file} {
    global cts
    if {$spef_file ne ""} {
        if {![file exists $spef_file]} {
            fail "parasitics: $spef_file is missing"
        }
        return "extracted, $spef_file"
    }
    if {[setting DATR_ESTIMATE 0] eq "1"} {
        return "ESTIMATED FROM PLACEMENT (DATR_ESTIMATE=1, clock wires on $cts(wire_layer)), NOT FOR SIGN-OFF"
    }
    fail "parasitics: set DATR_SPEF to the routed design's SPEF, or DATR_ESTIMATE=1 to estimate them for development"
}

# Load the database with one corner's Liberty and one mode's constraints
proc load_session {corner mode} {
    global platform cts odb_file spef_file session_dir report_name

    set start [clock seconds]
    set sdc_file $session_dir/../constraints/datr_$mode.sdc
    if {![file exists $sdc_file]} {
        error "constraints: $sdc_file is missing"
    }

    # Read the corner's Liberty alone
    read_db $odb_file
    suppress_message STA 1212
    set libs [string map [list _$platform(corner)_ _${corner}_] $platform(libs)]
    foreach lib [concat $libs $platform(macro_libs)] {
        if {![file exists $lib]} {
            error "Liberty: $lib is missing"
        }
        read_liberty $lib
    }

    # Annotate parasitics on both sides of the SDC, because a set_load that
    # follows the annotation is timed wrongly until it is read again.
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
    puts "$report_name: $corner $mode loaded in [expr {[clock seconds] - $start}] s"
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

# Measure the session named by the environment and leave
proc serve_session {} {
    global env report_name
    if {![info exists env(DATR_CORNER)]} return
    if {[catch {measure $env(DATR_CORNER) $env(DATR_MODE) $env(DATR_PART)} message]} {
        puts "$report_name: FAIL $env(DATR_CORNER) $env(DATR_MODE): $message"
        exit 1
    }
    exit 0
}

# Run one session per corner and mode, a few at a time, with their parts
# and logs in a folder beside the report
proc run_sessions {corners modes report_file header} {
    global session report_name
    set part_dir [file rootname $report_file]
    file mkdir $part_dir
    set jobs [expr {min(3, max(1, [setting DATR_JOBS 1]))}]
    array set session [list queue {} running 0 failures {} dir $part_dir threads [setting DATR_THREADS 4]]
    foreach line $header {
        puts "$report_name: $line"
    }
    puts "$report_name: [llength $corners] corners and [llength $modes] modes, $jobs sessions at a time, logs in $part_dir"

    foreach corner $corners {
        foreach mode $modes {
            lappend session(queue) [list $corner $mode]
            file delete -force $part_dir/${corner}_$mode.txt
        }
    }
    for {set index 0} {$index < $jobs} {incr index} {
        start_session
    }
    vwait ::session(finished)
}

proc start_session {} {
    global session script
    if {![llength $session(queue)]} return
    set session(queue) [lassign $session(queue) next]
    lassign $next corner mode
    set ::env(DATR_CORNER) $corner
    set ::env(DATR_MODE) $mode
    set ::env(DATR_PART) $session(dir)/${corner}_$mode.txt
    set log [open $session(dir)/${corner}_$mode.log w]
    set channel [open |[list openroad -exit -no_init -threads $session(threads) $script 2>@1] r]
    unset ::env(DATR_CORNER) ::env(DATR_MODE) ::env(DATR_PART)
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list session_output $channel $log $corner $mode]
    incr session(running)
}

proc session_output {channel log corner mode} {
    global session report_name
    if {[gets $channel line] >= 0} {
        puts $log $line
        if {[string match $report_name:* $line] || [string match {\[ERROR*} $line]} {
            puts $line
        }
        return
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
        lappend session(failures) "$corner $mode"
    }
    close $log
    incr session(running) -1
    start_session
    if {!$session(running)} {
        set session(finished) 1
    }
}

# Run a body on every row of one session's results. A failed session skips
# the rest of the caller's loop body, through return -code continue.
proc read_rows {corner mode length name body} {
    global session
    upvar 1 failures failures $name row
    set part_file $session(dir)/${corner}_$mode.txt
    if {"$corner $mode" in $session(failures) || ![file exists $part_file]} {
        lappend failures "$corner $mode session failed, see $session(dir)/${corner}_$mode.log"
        return -code continue
    }
    set channel [open $part_file]
    set ended 0
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "end" && [llength $line] == 3} {
            set ended 1
        } elseif {[lindex $line 0] eq "row" && [llength $line] == $length} {
            set row $line
            uplevel 1 $body
        } else {
            lappend failures "$part_file: unparsed line: $line"
        }
    }
    close $channel
    if {!$ended} {
        lappend failures "$corner $mode results are incomplete"
    }
}
