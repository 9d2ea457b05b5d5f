# DATR clock tree balancing

# Latest arrival of a clock's rising edge at a pin, in ps. Arrivals are
# brought up to date first unless the caller just did so.
proc clock_arrival {pin clock {update 1}} {
    if {$update} {
        sta::worst_slack_cmd max
    }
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

# Mean arrival of a clock at the registers of a domain, in ps. The registers
# of each domain are found on the first call and kept, since a balance
# buffer changes no register's domain.
proc mean_arrival {domain {clock ""}} {
    global domain_pins
    if {$clock eq ""} {
        set clock $domain
    }
    sta::worst_slack_cmd max
    if {![info exists domain_pins($domain)]} {
        set domain_pins($domain) {}
        foreach pin [all_registers -clock_pins] {
            if {[clock_arrival $pin $domain 0] ne ""} {
                lappend domain_pins($domain) $pin
            }
        }
    }
    set total 0.0
    foreach pin $domain_pins($domain) {
        set total [expr {$total + [clock_arrival $pin $clock 0]}]
    }
    return [expr {$total / max(1, [llength $domain_pins($domain)])}]
}

# Put a buffer at a pin: behind a driver pin, or ahead of a load pin
proc insert_delay {iterm name} {
    global cts
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(balance_buffer)] $name]
    set added [odb::dbNet_create $block ${name}_net]
    $added setSigType CLOCK
    $iterm disconnect
    $iterm connect $added
    if {[$iterm isOutputSignal]} {
        [$buffer findITerm A] connect $added
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $added
    }
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_delay {iterm buffer} {
    set added [$iterm getNet]
    set net [[$buffer findITerm [expr {[$iterm isOutputSignal] ? "Y" : "A"}]] getNet]
    odb::dbInst_destroy $buffer
    $iterm disconnect
    $iterm connect $net
    odb::dbNet_destroy $added
}

proc update_parasitics {parasitics} {
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
}

# Add buffers at a pin until the domain's mean arrival of the clock comes
# nearest the reference, and return their number. With extracted
# parasitics the new nets are left unannotated, since each buffer stands
# beside the pin.
proc balance_pin {iterm domain clock reference name parasitics} {
    global cts
    set gap [expr {$reference - [mean_arrival $domain $clock]}]
    set count 0
    while {$gap > $cts(balance_tolerance) && $count < $cts(balance_limit)} {
        set buffer [insert_delay $iterm ${name}_$count]
        update_parasitics $parasitics
        set next [expr {$reference - [mean_arrival $domain $clock]}]
        if {-$next > $gap} {
            remove_delay $iterm $buffer
            update_parasitics $parasitics
            break
        }
        set gap $next
        incr count
    }
    return $count
}

# Delay scan_clk into each earlier tree's mux, so that in shift mode the
# three trees reach their registers at the same mean time. The functional
# clocks do not pass these buffers.
proc balance_scan_branches {parasitics stage} {
    global floorplan cts
    set block [ord::get_db_block]
    set means {}
    foreach {domain mux} $floorplan(clock_muxes) {
        dict set means $domain [mean_arrival $domain $cts(scan_clock)]
    }
    set reference [tcl::mathfunc::max {*}[dict values $means]]
    foreach {domain mux} $floorplan(clock_muxes) {
        set pin [[$block findInst $mux.u_select] findITerm $cts(mux_scan_pin)]
        set count [balance_pin $pin $domain $cts(scan_clock) $reference scan_balance_${stage}_$domain $parasitics]
        puts [format "%s: scan_clk reaches the %s registers at %.1f ps on average after %d balance buffers, was %.1f, latest tree %.1f" \
            $stage $domain [mean_arrival $domain $cts(scan_clock)] $count [dict get $means $domain] $reference]
    }
}
