# DATR scan stitching

source [file dirname [info script]]/load.tcl
read_db $out/4_1_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Map each clock mux to its domain
set mux_domain [dict create]
foreach {domain mux} $floorplan(clock_muxes) {
    dict set mux_domain $mux $domain
}

# Find the domain that clocks a net in func mode, through gates and buffers
proc net_domain {net} {
    global mux_domain
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        foreach {mux domain} $mux_domain {
            if {[string match $mux.* $name]} {
                return $domain
            }
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flops by domain
set flops [dict create]
foreach domain $stitch(domain_order) {
    dict set flops $domain {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [net_domain [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $domain]} {
        error "scan_stitch: [$inst getName] is clocked by no functional domain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst $x $y]
}

# Order each domain in columns, west to east, turning at every column
set column [expr {round($stitch(column_width) * $dbu)}]
set order {}
foreach domain $stitch(domain_order) {
    set columns [dict create]
    foreach entry [dict get $flops $domain] {
        dict lappend columns [expr {[lindex $entry 1] / $column}] $entry
    }
    set turn 0
    foreach key [lsort -integer [dict keys $columns]] {
        set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 2 [dict get $columns $key]] {
            lappend order [list [lindex $entry 0] $domain]
        }
        incr turn
    }
    puts "scan_stitch: $domain [llength [dict get $flops $domain]] flops in $turn columns"
}

# Cut the list into chains that differ by one flop at most
set total [llength $order]
set chains {}
set start 0
for {set index 0} {$index < $scan(chains)} {incr index} {
    set end [expr {($index + 1) * $total / $scan(chains)}]
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
}

# Move the spare flops of each chain to its end, those of the chain's last
# domain first. A spare flop ahead of a functional one put an unmatched
# register into that flop's next state, and sign-off's equivalence check
# left such spares undecided.
for {set index 0} {$index < [llength $chains]} {incr index} {
    set functional {}
    set spares {}
    foreach entry [lindex $chains $index] {
        if {[string match $stitch(spare_flops) [[lindex $entry 0] getName]]} {
            lappend spares $entry
        } else {
            lappend functional $entry
        }
    }
    set last [lindex $functional end 1]
    set tail [lmap entry $spares {expr {[lindex $entry 1] eq $last ? $entry : [continue]}}]
    foreach domain $stitch(domain_order) {
        if {$domain eq $last} continue
        lappend tail {*}[lmap entry $spares {expr {[lindex $entry 1] eq $domain ? $entry : [continue]}}]
    }
    lset chains $index [concat $functional $tail]
}

# Move a synchronizer first stage off the end of a chain, because its
# output must not reach scan_out
set moved 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {[llength $chain] - 1}]
    if {![string match $stitch(sync_first) [[lindex $chain $last 0] getName]]} continue
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![string match $stitch(sync_first) [[lindex $chain $other 0] getName]]} break
    }
    set swap [lindex $chain $other]
    lset chain $other [lindex $chain $last]
    lset chain $last $swap
    lset chains $index $chain
    incr moved
}

# Remove a tie cell whose net drives nothing else
proc drop_tie {net} {
    if {$net eq "NULL"} return
    set tie ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# Connect an input pin to a new net, dropping its tie
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    drop_tie $old
    $iterm connect $net
}

# Give a flop's QN a net if it has none
proc output_net {inst} {
    global block
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

set buffer_master [$db findMaster $stitch(port_buffer)]
set lockup_master [$db findMaster $stitch(lockup)]
set gate_master [$db findMaster $stitch(scan_out_gate)]
set scan_enable_net [[$block findBTerm $scan(enable_port)] getNet]
set lockups 0
set listing [open $out/scan_chains.txt w]
puts $listing "# chain order instance domain"

for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]

    # Buffer scan_in beside its pin
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set previous_net [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous_net
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Link the flops, with a lockup latch at every change of domain
    set previous_domain ""
    set previous_flop ""
    set position 0
    foreach entry $chain {
        lassign $entry flop domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            set latch_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts "scan_stitch: chain $index lockup latch scan_lockup_$lockups from $previous_domain to $domain after [$previous_flop getName]"
            set previous_net $latch_net
            incr lockups
        }
        reconnect [$flop findITerm SI] $previous_net
        puts $listing "$index $position [$flop getName] $domain"
        set previous_net [output_net $flop]
        set previous_domain $domain
        set previous_flop $flop
        incr position
    }

    # Drive scan_out through its port buffer in place of the tie
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || ![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
        error "scan_stitch: scan_out\[$index\] has no port buffer"
    }

    # Gate the chain's end with scan_en ahead of the port buffer, so that
    # scan_out stays low in functional mode as the RTL ties it.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm $stitch(gate_chain_pin)] connect $previous_net
    [$gate findITerm $stitch(gate_enable_pin)] connect $scan_enable_net
    [$gate findITerm Y] connect $gated_net
    lassign [$port_buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    reconnect [$port_buffer findITerm A] $gated_net
}
close $listing

# Check that no scan input is still tied
set tied 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            incr tied
        }
    }
}
if {$tied} {
    error "scan_stitch: $tied scan inputs still tied"
}

set lengths [lmap chain $chains {llength $chain}]
puts "scan_stitch: $total flops in [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, $moved synchronizer stages moved off a chain end"
global_connect
write_db $out/4_2_stitch.odb
