# DATR clock trees

source [file dirname [info script]]/load.tcl
load_stage 4_place.odb
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Find the tree roots at the clock muxes
set roots [dict create]
foreach {domain mux} $floorplan(clock_muxes) {
    dict set roots $domain [[[$block findInst $mux.u_select] findITerm Y] getNet]
}

# Take the macro clock pins off the trees
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $cts(macro_clock_pins)} continue
        set net [$iterm getNet]
        set domain ""
        dict for {name root} $roots {
            if {$root eq $net} {
                set domain $name
            }
        }
        if {$domain eq ""} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], no tree root"
        }
        lappend macro_pins [list $iterm $domain]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the trees"

# Build the trees on the wire they route on
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the buffer outputs of a tree
proc tree_outputs {net} {
    set outputs {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend outputs [$inst findITerm Y]
            lappend pending $output
        }
    }
    return $outputs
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

# Mean register arrival of a domain at SS
proc mean_arrival {domain} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set arrival [clock_arrival $pin $domain]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / max(1, $count)}]
}

# Delay each earlier tree at its mux to the reference tree's mean arrival,
# because in shift mode scan_clk drives all three and paths cross between them.
set reference [mean_arrival $cts(reference_clock)]
set balance_master [[ord::get_db] findMaster $cts(balance_buffer)]
foreach {domain mux} $floorplan(clock_muxes) {
    set mux_output [[$block findInst $mux.u_select] findITerm Y]
    lassign [[$mux_output getInst] getLocation] x y
    set count 0
    while {$reference - [mean_arrival $domain] > $cts(balance_tolerance) && $count < $cts(balance_limit)} {
        set name ${domain}_balance_$count
        set tree_net [$mux_output getNet]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        $mux_output disconnect
        $mux_output connect $net
        set buffer [odb::dbInst_create $block $balance_master $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tree_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        incr count
    }
    puts [format "cts: %s mean arrival %.1f ps after %d balance buffers, %s at %.1f ps" $domain [mean_arrival $domain] \
        $count $cts(reference_clock) $reference]
}

# Hang each macro on a buffer of its own that arrives the set advance before
# the registers, since the earlier clock shortens the hold padding at the
# macro inputs.
# The distance weight stands for the wire to the macro pin.
set dbu [$block getDbUnitsPerMicron]
foreach domain [dict keys $roots] {
    set mean($domain) [mean_arrival $domain]
    set outputs($domain) [tree_outputs [dict get $roots $domain]]
}
foreach entry $macro_pins {
    lassign $entry iterm domain
    set target [expr {$mean($domain) - $cts(macro_advance)}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_cost 1e9
    foreach output $outputs($domain) {
        if {[info exists used($output)]} continue
        set arrival [clock_arrival [get_pins [[$output getInst] getName]/Y] $domain]
        if {$arrival eq ""} continue
        lassign [$output getAvgXY] found bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        set cost [expr {abs($arrival - $target) + $cts(tap_weight) * $distance}]
        if {$cost < $best_cost} {
            set best $output
            set best_cost $cost
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "cts: no tapping point in the $domain tree"
    }
    set used($best) 1
    $iterm connect [$best getNet]
    puts [format "cts: %s on %s/Y at %.1f ps, registers at %.1f ps" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [[$best getInst] getName] $best_arrival $mean($domain)]
}
estimate_parasitics -placement

# Read the constraints again, now with the tree's arrivals
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup at SS
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100

# Repair hold with the delay cells released
unset_dont_use [get_lib_cells $cts(hold_cells)]
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
set_dont_use $place(dont_use)

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/5_cts.odb

# Report the trees, timing and hold cells
estimate_parasitics -placement
report_stage cts
report_clock_skew
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_delay min -path_group [list $name] -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts "cts: $name hold WNS $wns ps at SS"
}
set dbu2 [expr {double($dbu) ** 2}]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq "NULL" || [$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "cts: %d hold cells, %.1f um2, %.2f%% of standard-cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
