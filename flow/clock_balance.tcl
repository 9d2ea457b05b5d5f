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

# Clock pins of the registers and gates that a clock net feeds, through
# buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                set output [$inst findITerm [expr {[regexp {^BUF} $master] ? "Y" : "GCLK"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Move each leaf buffer whose sinks see a slow clock edge, at the slowest
# corner loaded, to the middle of its sinks, and return their number
proc relocate_slow_leaves {limit} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set moved 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set xs {}
        set ys {}
        set slowest 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
                set xs {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
        if {![llength $xs] || $slowest <= $limit} continue
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
        puts [format "clock: %s moved to the middle of its %d sinks, slew %.1f ps" [$inst getName] [llength $xs] $slowest]
        incr moved
    }
    return $moved
}

# Arrival of a clock through a buffer or gate, from input to output, in ps
proc cell_delay {inst input output clock} {
    set from [clock_arrival [get_pins [$inst getName]/$input] $clock 0]
    set to [clock_arrival [get_pins [$inst getName]/$output] $clock 0]
    return [expr {$from eq "" || $to eq "" ? "" : $to - $from}]
}

# Take out the builder's delay buffers ahead of branches whose registers are
# later than the domain's mean by more than the limit, latest first, as long
# as the branch stays no earlier than the mean. Returns their number.
proc trim_late_branches {domain limit count_limit} {
    set block [ord::get_db_block]
    set removed 0
    while {$removed < $count_limit} {
        set mean [mean_arrival $domain]
        set best ""
        set best_late $limit
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]]} continue
            set sinks [tree_sinks [[$inst findITerm Y] getNet]]
            set total 0.0
            set count 0
            foreach pin $sinks {
                set arrival [clock_arrival $pin $domain 0]
                if {$arrival eq ""} continue
                set total [expr {$total + $arrival}]
                incr count
            }
            if {!$count} continue
            set late [expr {$total / $count - $mean}]
            set delay [cell_delay $inst A Y $domain]
            if {$delay eq "" || $late <= $best_late || $late - $delay < -$limit / 2.0} continue
            set best $inst
            set best_late $late
        }
        if {$best eq ""} break
        set input [[$best findITerm A] getNet]
        set output [[$best findITerm Y] getNet]
        set name [$best getName]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $best} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $best
        odb::dbNet_destroy $output
        puts [format "clock: %s taken out, its branch was %.1f ps after the %s mean" $name $best_late $domain]
        incr removed
    }
    return $removed
}

# Delay each clock gate whose registers are earlier than the domain's mean
# by more than the limit, with buffers at its clock pin. Returns their number.
proc delay_early_gates {domain limit parasitics} {
    global domain_pins
    set block [ord::get_db_block]
    set mean [mean_arrival $domain]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[clock_arrival [get_pins [$inst getName]/CLK] $domain 0] eq ""} continue
        set key gate:[$inst getName]
        set domain_pins($key) {}
        foreach pin [tree_sinks [[$inst findITerm GCLK] getNet]] {
            if {[clock_arrival $pin $domain 0] ne ""} {
                lappend domain_pins($key) $pin
            }
        }
        if {![llength $domain_pins($key)] || $mean - [mean_arrival $key $domain] <= $limit} continue
        set before [mean_arrival $key $domain]
        set count [balance_pin $clock_pin $key $domain $mean [string map {. _} [$inst getName]]_delay $parasitics]
        puts [format "clock: %s delayed by %d buffers, its registers from %.1f to %.1f ps, %s mean %.1f ps" \
            [$inst getName] $count $before [mean_arrival $key $domain] $domain $mean]
        incr added $count
    }
    return $added
}
