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

# The balance buffer that drives a pin by itself, or "" if there is none
proc balance_driver {iterm pattern} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match $pattern [[$other getInst] getName]]} {
            return [$other getInst]
        }
    }
    return ""
}

# Balance scan_clk at each tree's mux to the mean arrival of the reference
# tree (clk_core), whose branch is never delayed: an earlier tree gets
# buffers at its mux's scan_clk pin, and a later one loses the balance
# buffers that an earlier stage put there, as long as its mean comes nearer.
# Raising every tree to the latest tree's mean instead delayed clk_core's
# branch on the record 015 layout and put its latest register 354.5 ps after
# scan_clk at SS. The functional clocks do not pass these buffers.
proc balance_scan_branches {parasitics stage} {
    global floorplan cts
    set block [ord::get_db_block]
    set reference [mean_arrival $cts(reference_clock) $cts(scan_clock)]
    foreach {domain mux} $floorplan(clock_muxes) {
        set before [mean_arrival $domain $cts(scan_clock)]
        set pin [[$block findInst $mux.u_select] findITerm $cts(mux_scan_pin)]
        set added 0
        set removed 0
        if {$domain ne $cts(reference_clock)} {
            set added [balance_pin $pin $domain $cts(scan_clock) $reference scan_balance_${stage}_$domain $parasitics]
            set gap [expr {$reference - $before}]
            while {$gap < -$cts(balance_tolerance)} {
                set buffer [balance_driver $pin scan_balance_*]
                if {$buffer eq ""} break
                set name [$buffer getName]
                remove_delay $pin $buffer
                update_parasitics $parasitics
                set next [expr {$reference - [mean_arrival $domain $cts(scan_clock)]}]
                if {abs($next) > abs($gap)} {
                    insert_delay $pin $name
                    update_parasitics $parasitics
                    break
                }
                set gap $next
                incr removed
            }
        }
        puts [format "%s: scan_clk reaches the %s registers at %.1f ps on average, was %.1f, %d balance buffers added, %d taken out, %s at %.1f ps" \
            $stage $domain [mean_arrival $domain $cts(scan_clock)] $before $added $removed $cts(reference_clock) $reference]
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

# Load pins of a clock buffer that drives sinks only, or {} if the buffer
# drives a cell whose master matches the pattern, or a macro, or no clock net
proc leaf_loads {inst pattern} {
    set output [$inst findITerm Y]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} {
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp $pattern [$master getName]] || [$master isBlock]} {
            return {}
        }
        lappend loads $iterm
    }
    return $loads
}

# Middle of the bounding box of pins, in database units
proc pins_middle {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc move_to_middle {inst iterms} {
    lassign [pins_middle $iterms] x y
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
}

# Move each leaf buffer whose sinks see a slow clock edge, at the slowest
# corner loaded, to the middle of its sinks, and return their number
proc relocate_slow_leaves {limit} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set moved 0
    foreach inst [$block getInsts] {
        set loads [leaf_loads $inst {^(BUF|ICG)}]
        if {![llength $loads]} continue
        set slowest 0.0
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
        if {$slowest <= $limit} continue
        move_to_middle $inst $loads
        puts [format "clock: %s moved to the middle of its %d sinks, slew %.1f ps" [$inst getName] [llength $loads] $slowest]
        incr moved
    }
    return $moved
}

# Move each leaf buffer that stands farther than a distance, in um, from the
# middle of its sinks there, and return their number
proc relocate_far_leaves {distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        set loads [leaf_loads $inst {^BUF}]
        if {![llength $loads]} continue
        lassign [pins_middle $loads] x y
        lassign [[$inst findITerm Y] getAvgXY] found bx by
        if {abs($bx - $x) + abs($by - $y) < $distance * $dbu} continue
        move_to_middle $inst $loads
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

# Whether a buffer may come out of a late branch: one of the builder's delay
# buffers, or a leaf buffer of a small gated tree, whose registers the
# tree's root buffer then drives itself. The builder gave gated trees of 11
# to 13 registers a root and a level of leaves, and on the layout of record
# 020 such trees (u_ctrl's sequencer and detector gates) held the latest
# registers of clk_core, 35 to 37 ps after its mean, which put scan_clk
# insertion at 351.4 ps at SS. Taking out the root instead left the clock
# gate (ICGx1) driving both leaves, and its delay rose by about as much as
# the root's.
proc trim_candidate {inst tree_limit} {
    if {[string match delaybuf_* [$inst getName]]} {
        return 1
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        return 0
    }
    # The leaf drives registers only
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|ICG)} [$master getName]] || [$master isBlock]} {
            return 0
        }
    }
    # Its driver is a buffer driven by a clock gate
    set root ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "" || ![regexp {^BUF} [[$root getMaster] getName]]} {
        return 0
    }
    set gate_net [[$root findITerm A] getNet]
    if {$gate_net eq "NULL"} {
        return 0
    }
    set gated 0
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    # and the whole gated tree is small enough for the root to drive alone
    return [expr {$gated && [llength [tree_sinks $input]] <= $tree_limit}]
}

# Take out buffers ahead of branches whose registers are later than the
# domain's mean by more than the limit, latest first, as long as the branch
# stays no earlier than the mean by more than half the limit: the builder's
# delay buffers, and the leaf buffers of small gated trees (trim_candidate).
# Returns their number.
proc trim_late_branches {domain limit count_limit tree_limit} {
    set block [ord::get_db_block]
    set removed 0
    while {$removed < $count_limit} {
        set mean [mean_arrival $domain]
        set best ""
        set best_late $limit
        foreach inst [$block getInsts] {
            if {![trim_candidate $inst $tree_limit]} continue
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
