# DATR clock trees

source [file dirname [info script]]/load.tcl
load_stage 4_place.odb
source [file dirname [info script]]/clock_balance.tcl
set_dont_use $place(dont_use)
set block [ord::get_db_block]

# Move the clock muxes and gates to the fastest flavour, because their delay
# is a large share of the insertion delay at SS.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> cell flavour] || $flavour eq $cts(clock_flavour)} continue
    if {![string match ICG* $cell] && ![string match u_clk_*_mux.* [$inst getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_$cts(clock_flavour)]
    incr swapped
}
puts "cts: $swapped clock muxes and gates moved to $cts(clock_flavour)"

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

# Take the spare banks off the trees too. Built as sinks, the 51 banks spread
# over the band and the channels drew the whole clk_core tree out, and its
# mean arrival at SS went from 288 to 330 ps at this stage.
set spare_gates {}
foreach inst [$block getInsts] {
    if {![string match spare_*_gate [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set domain ""
    dict for {name root} $roots {
        if {$root eq [$iterm getNet]} {
            set domain $name
        }
    }
    if {$domain eq ""} {
        error "cts: [$inst getName]/CLK is on [[$iterm getNet] getName], no tree root"
    }
    lappend spare_gates [list $iterm $domain]
    $iterm disconnect
}
puts "cts: [llength $spare_gates] spare clock gates taken off the trees"

# Build the trees on the wire they route on
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_enable -apply_ndr none

# Move each leaf buffer that stands far from its sinks to their middle. The
# builder leaves the last buffers of some small gated trees at their branch
# points, up to 58 um from their bank, and the long leaf wire slowed the edge
# at the bank's clock pins to 79 ps at TT. Moving every leaf more than 10 um
# out made some gated trees 20 ps later and took clk_core skew from 68 to
# 108 ps, so only the far ones move.
set dbu [$block getDbUnitsPerMicron]
puts "cts: [relocate_far_leaves $cts(leaf_distance)] leaf buffers moved to the middle of their sinks"

# Move the first buffers of each tree beside the pin that drives them. The
# builder puts a root at the middle of its sinks, and the mux or the scan_clk
# port then drives the long wire with a slow edge. A strong root beside the
# mux drives it instead, which takes about 25 ps off every sink.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set drivers {}
foreach {domain mux} $floorplan(clock_muxes) {
    set pin [[$block findInst $mux.u_select] findITerm Y]
    lassign [[$pin getInst] getLocation] x y
    lappend drivers [$pin getNet] $x $y
}
set scan_port [$block findBTerm $cts(scan_clock)]
set box [[lindex [$scan_port getBPins] 0] getBBox]
lappend drivers [$scan_port getNet] [$box xMin] [$box yMin]
set core [$block getCoreArea]
foreach {net x y} $drivers {
    set step [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? -$row_height : $row_height}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
        $inst setLocation [expr {max($x, [$core xMin])}] [expr {min(max($y + $step, [$core yMin]), [$core yMax] - $row_height)}]
        puts "cts: [$inst getName] moved beside the driver of [$net getName]"
    }
}

# Let the scan_clk root drive the three muxes itself. The builder puts a
# second level of buffers between them, which adds its delay to every sink
# in shift mode.
set scan_root [lindex [lmap iterm [[$scan_port getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
set scan_root_net [[$scan_root findITerm Y] getNet]
foreach iterm [$scan_root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set branch [[$inst findITerm Y] getNet]
    foreach load [$branch getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $scan_root_net
    }
    puts "cts: [$inst getName] taken out of the scan_clk tree"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
}
detailed_placement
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

# Delay clk_cfg's tree at its mux to clk_core's mean arrival, because the
# two clocks keep a fixed phase and paths cross between them. clk_dec is
# asynchronous in functional mode, and shift mode is balanced below on the
# scan_clk branches alone.
set reference [mean_arrival $cts(reference_clock)]
foreach domain $cts(balance_clocks) {
    set mux [dict get $floorplan(clock_muxes) $domain]
    set mux_output [[$block findInst $mux.u_select] findITerm Y]
    set count [balance_pin $mux_output $domain $domain $reference ${domain}_balance placement]
    puts [format "cts: %s mean arrival %.1f ps after %d balance buffers, %s at %.1f ps" $domain [mean_arrival $domain] \
        $count $cts(reference_clock) $reference]
}
balance_scan_branches placement cts

# Drive each macro clock pin from a buffer of its own beside the pin, fed
# from the tree output that brings the pin nearest the set advance before
# the registers, since the earlier clock shortens the hold padding at the
# macro inputs. A pin's 25 fF on a shared leaf net would delay the registers
# there, and its wire from the band would delay the pin. The candidates are
# ranked by arrival and distance, and the few best are timed in place.
foreach domain [dict keys $roots] {
    set mean($domain) [mean_arrival $domain]
    set outputs($domain) [tree_outputs [dict get $roots $domain]]
}
set macro_buffer_master [[ord::get_db] findMaster $cts(macro_buffer)]
set count 0
foreach entry $macro_pins {
    lassign $entry iterm domain
    set target [expr {$mean($domain) - $cts(macro_advance)}]
    lassign [$iterm getAvgXY] found x y
    set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]

    # Place the pin's own buffer in the band just above the pin
    set name macro_clock_$count
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] \
        [expr {int(min($y + $cts(macro_buffer_offset) * $dbu, [$core yMax] - $row_height))}]
    $buffer setPlacementStatus PLACED
    incr count

    # Rank the tree outputs and time the best few
    set ranked {}
    foreach output $outputs($domain) {
        set arrival [clock_arrival [get_pins [[$output getInst] getName]/Y] $domain]
        if {$arrival eq ""} continue
        lassign [$output getAvgXY] found bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        lappend ranked [list [expr {abs($arrival + $cts(macro_buffer_delay) - $target) + $cts(tap_weight) * $distance}] $output]
    }
    if {![llength $ranked]} {
        error "cts: no tapping point in the $domain tree"
    }
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$cts(tap_candidates) - 1}]] {
        set output [lindex $candidate 1]
        [$buffer findITerm A] connect [$output getNet]
        estimate_parasitics -placement
        set arrival [clock_arrival $macro_pin $domain]
        [$buffer findITerm A] disconnect
        if {abs($arrival - $target) < $best_error} {
            set best $output
            set best_error [expr {abs($arrival - $target)}]
            set best_arrival $arrival
        }
    }
    [$buffer findITerm A] connect [$best getNet]
    puts [format "cts: %s by %s from %s/Y at %.1f ps, registers at %.1f ps" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        $name [[$best getInst] getName] $best_arrival $mean($domain)]
}
estimate_parasitics -placement

# Hang each spare bank on the tree output that should bring its flip-flops
# nearest the domain's mean arrival, ranked by the output's arrival, the
# gate's delay and the distance
foreach domain [dict keys $roots] {
    foreach output $outputs($domain) {
        set tap_arrival($output) [clock_arrival [get_pins [[$output getInst] getName]/Y] $domain]
    }
}
foreach entry $spare_gates {
    lassign $entry iterm domain
    lassign [$iterm getAvgXY] found x y
    set ranked {}
    foreach output $outputs($domain) {
        if {$tap_arrival($output) eq ""} continue
        lassign [$output getAvgXY] found bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        lappend ranked [list [expr {abs($tap_arrival($output) + $cts(spare_gate_delay) - $mean($domain)) \
            + $cts(tap_weight) * $distance}] $output]
    }
    if {![llength $ranked]} {
        error "cts: no tapping point in the $domain tree for [[$iterm getInst] getName]"
    }
    $iterm connect [[lindex [lsort -real -index 0 $ranked] 0 1] getNet]
}
estimate_parasitics -placement

# Delay each spare bank that comes early with buffers at its gate's clock pin
set spare_buffers 0
foreach entry $spare_gates {
    lassign $entry iterm domain
    set gate [[$iterm getInst] getName]
    set key spare:$gate
    set domain_pins($key) [list [get_pins [regsub {_gate$} $gate _flop0]/CLK] [get_pins [regsub {_gate$} $gate _flop1]/CLK]]
    set before [mean_arrival $key $domain]
    if {$before eq "" || $before < 0} {
        error "cts: the flip-flops of $gate get no $domain clock"
    }
    set count 0
    if {$mean($domain) - $before > $cts(spare_early_limit)} {
        set count [balance_pin $iterm $key $domain $mean($domain) delay_$gate placement]
        incr spare_buffers $count
    }
    puts [format "cts: %s from %s, flip-flops at %.1f ps after %d delay buffers, were %.1f, registers at %.1f ps" $gate \
        [[lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0] getName] \
        [mean_arrival $key $domain] $count $before $mean($domain)]
}
puts "cts: [llength $spare_gates] spare banks hung on the trees, $spare_buffers delay buffers"

# Legalise and save the trees
detailed_placement
global_connect
write_db $out/5_1_cts.odb
