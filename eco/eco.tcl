# Functional ECO on the routed base database

set eco_dir [file dirname [info script]]
source $eco_dir/../flow/load.tcl
source $eco_dir/settings.tcl
set base $::env(DATR_BASE)
set ::clock_tree_built 1
read_db $base/final.odb
read_libraries $cts(corners)
read_constraints
source $platform(rc)
set_propagated_clock [all_clocks]
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_layer_rc -layer M8 -resistance $pdn(m8_resistance) -capacitance 0
set_layer_rc -layer M9 -resistance $pdn(m9_resistance) -capacitance 0
set_routing_layers -signal $route(signal_layers) -clock $floorplan(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(DATR_THREADS)]} {
    set_thread_count $::env(DATR_THREADS)
}

# Record the base cells, their places and the pins of every net
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins]

# Take the fill out and open the incremental global route. Name the
# congestion report on every incremental call, because the router keeps only
# a pointer to the last name given and copies it when -start_incremental
# sets up, and a name from an earlier call is freed by then.
remove_fillers
global_route -start_incremental -congestion_report_file $out/eco_congestion.rpt

# Apply the cone edits
set new_cells {}
set new_registers {}
set clock_pins {}
set reconnected {}
set removed {}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master kind} {
    global new_cells new_registers scan db
    set block [ord::get_db_block]
    if {$kind eq "sequential" && [string match $scan(plain) $master]} {
        regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour
        set master [regsub {x1_ASAP7_75t_\w+$} $scan(flop) "x${drive}_ASAP7_75t_$flavour"]
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    lappend new_cells $inst
    if {$kind eq "sequential"} {
        lappend new_registers $inst
    }
}

proc find_net {where name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no $where net $name"
    }
    return $net
}

proc eco_connect {name pin where target} {
    global clock_pins
    set inst [[ord::get_db_block] findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    if {$where eq "clock"} {
        lappend clock_pins [list $iterm $target]
        return
    }
    $iterm connect [find_net $where $target]
}

proc eco_reconnect {name pin where target} {
    global reconnected
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $where $target]
    lappend reconnected [list $name $pin [$old getName] $target]
}

proc eco_remove {name} {
    global removed
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to remove"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    lappend removed $name
}

# Compare the cones of the new netlist with the base and write the edits
write_verilog $out/base_final.v
set lefs [concat $platform(tech_lef) $platform(cell_lefs) $platform(macro_lefs)]
set cones [file join $eco_dir cones.py]
puts "eco: comparing the register cones of $out/1_synth.v with the base"
if {[catch {exec python3 $cones --base $out/base_final.v --new $out/1_synth.v --lef {*}$lefs \
        --lib {*}$platform(libs) --tcl $out/cones.tcl --json $out/cones.json 2>@1} message]} {
    error "eco: cones.py failed: $message"
}
puts $message
source $out/cones.tcl
puts "eco: [llength $new_cells] cells added ([llength $new_registers] registers and clock gates), [llength $removed] removed, [llength $reconnected] pins reconnected"

# Tie the scan pins of the new flops until they are stitched
set scan_enable_net [[$block findBTerm $scan(enable_port)] getNet]
set flops [lmap inst $new_registers {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}]
set tie_net [odb::dbNet_create $block eco_scan_tie]
set tie [odb::dbInst_create $block [$db findMaster $platform(tie_low)] eco_scan_tie]
[$tie findITerm L] connect $tie_net
foreach inst $flops {
    [$inst findITerm SE] connect $scan_enable_net
    [$inst findITerm SI] connect $tie_net
}

# Place each new cell at the middle of the placed cells it connects to,
# a few rounds so that cells joined only to new cells follow them
proc neighbours_middle {inst} {
    global patch
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set others [$net getITerms]
        if {[llength $others] > $patch(placement_fanout)} continue
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < $patch(placement_rounds)} {incr round} {
    foreach inst $new_cells {
        set middle [neighbours_middle $inst]
        if {![llength $middle]} continue
        $inst setLocation {*}$middle
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
}

# Hang each new clock pin on the leaf net of its tree whose sinks of the
# same kind lie nearest, so that it sees the arrival of its neighbours
proc tree_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend found $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Nets behind the balance and delay buffers of the tree stages are late or
# early on purpose, so a new sink never joins them
proc skew_buffer_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_delay_|balance|delaybuf|macro_clock} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc sink_kind {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}
}

foreach entry $clock_pins {
    lassign $entry iterm driver
    lassign [split $driver /] driver_name driver_pin
    set source [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    set inst [$iterm getInst]
    set kind [sink_kind $inst]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach net [tree_nets $source] {
        if {[skew_buffer_net $net]} continue
        set xs {}
        set ys {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]] || [sink_kind $cell] ne $kind} continue
            if {[lsearch -exact $new_cells $cell] >= 0} continue
            lassign [$cell getLocation] load_x load_y
            lappend xs $load_x
            lappend ys $load_y
        }
        if {![llength $xs]} continue
        set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no $kind on the tree below $driver for [$inst getName]"
    }
    $iterm connect $best
    puts [format "eco: clock of %s from %s, %.1f um from its sinks" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Drive the registers of each new clock gate through a tree buffer beside
# them, as the tree stage does for every gated bank, since the gate alone
# gave 140 ps of clock-pin slew at TT
set clock_buffers 0
foreach gate $new_registers {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] < 2} continue
    set buffer [odb::dbInst_create $block [$db findMaster $cts(root_buffer)] eco_clock_buffer_$clock_buffers]
    set leaf [odb::dbNet_create $block eco_clock_net_$clock_buffers]
    $leaf setSigType [$gated getSigType]
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr clock_buffers
    puts "eco: [$gate getName] drives [llength $sinks] registers through eco_clock_buffer_[expr {$clock_buffers - 1}]"
}

# Find the domain of a new register from the chain entries on its clock.
# Split each entry on white space rather than read it as a Tcl list, which
# would drop the backslashes of bus bits and miss those cells by name.
set chain_file [open $base/scan_chains.txt]
set chains [dict create]
set domain_of [dict create]
foreach line [split [read $chain_file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [regexp -all -inline {\S+} $line] chain position name domain
    dict lappend chains $chain $name
    dict set domain_of $name $domain
}
close $chain_file

proc register_domain {inst} {
    global domain_of floorplan
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[dict exists $domain_of [$cell getName]]} {
                return [dict get $domain_of [$cell getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        foreach {domain mux} $floorplan(clock_muxes) {
            if {[string match $mux.* [$driver getName]]} {
                return $domain
            }
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "eco: no domain for [$inst getName]"
}

# Stitch each new flop between two chain neighbours of its own domain. Only
# the shortest chains that hold such a link are candidates, and the link that
# adds least wire is taken among them, so that the new flops spread over the
# chains instead of lengthening the one nearest to them.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set lengths [dict map {chain names} $chains {llength $names}]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set limit [expr {int(floor($shortest * (1.0 + $scan(balance))))}]
foreach flop $flops {
    set domain [register_domain $flop]
    dict set domain_of [$flop getName] $domain
    set best ""
    dict for {chain names} $chains {
        set length [dict get $lengths $chain]
        if {$length >= $limit} continue
        if {$best ne "" && $length > [lindex $best 0]} continue
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set this [lindex $names $index]
            set next [lindex $names [expr {$index + 1}]]
            if {[dict get $domain_of $this] ne $domain || [dict get $domain_of $next] ne $domain} continue
            set this_inst [$block findInst $this]
            set next_inst [$block findInst $next]
            if {$this_inst eq "NULL" || $next_inst eq "NULL"} continue
            set cost [expr {[distance $this_inst $flop] + [distance $flop $next_inst] - [distance $this_inst $next_inst]}]
            if {$best eq "" || $length < [lindex $best 0] || $cost < [lindex $best 1]} {
                set best [list $length $cost $chain $index]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no link of domain $domain for [$flop getName]"
    }
    lassign $best length cost chain index
    set names [dict get $chains $chain]
    set next_inst [$block findInst [lindex $names [expr {$index + 1}]]]
    set link [[$next_inst findITerm SI] getNet]
    [$next_inst findITerm SI] disconnect
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$next_inst findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set chains $chain [linsert $names [expr {$index + 1}] [$flop getName]]
    dict incr lengths $chain
    puts [format "eco: %s stitched into chain %d after %s, %.1f um more wire" [$flop getName] $chain \
        [lindex $names $index] [expr {$cost / double($dbu)}]]
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
set listing [open $out/scan_chains.txt w]
puts $listing "# chain order instance domain"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $listing "$chain $position $name [dict get $domain_of $name]"
        incr position
    }
}
close $listing
puts "eco: chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] flops"

# Legalise the new cells alone, with every base cell held in place
proc hold_base {hold} {
    global base_cells
    set block [ord::get_db_block]
    dict for {name place} $base_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus [expr {$hold ? "LOCKED" : [lindex $place 3]}]
    }
}
# Undo the resizes of base cells that now overlap a neighbour, since a base
# cell never moves; the next extraction shows any miss that this leaves
proc revert_resizes {names} {
    global base_cells db
    set block [ord::get_db_block]
    set reverted 0
    foreach name [lsort -unique $names] {
        if {![dict exists $base_cells $name]} continue
        set inst [$block findInst $name]
        set original [$db findMaster [lindex [dict get $base_cells $name] 4]]
        if {$inst ne "NULL" && [$inst getMaster] ne $original} {
            $inst swapMaster $original
            incr reverted
        }
    }
    return $reverted
}
proc legalise {} {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        hold_base 1
        detailed_placement
        hold_base 0
        utl::teeStringBegin
        set failed [catch {check_placement -verbose}]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set names {}
        foreach {line first second} [regexp -all -inline -line {^\s*(\S+) \(\S+\) overlaps (\S+) \(} $text] {
            lappend names $first $second
        }
        set reverted [revert_resizes $names]
        puts "eco: $reverted resized base cells overlapped a neighbour and were set back"
        if {!$reverted} {
            error "eco: the placement check failed\n$text"
        }
    }
    error "eco: the placement check still fails after three attempts"
}
global_connect
legalise
write_db $out/eco_1_edit.odb

# Repair on extracted wires only, since placement estimates differ from them
# by enough to show hundreds of hold misses that the base does not have.
# Repair may only swap a base cell for one of the same footprint, so every
# base cell keeps its place, and the repair cells take the ECO's names.
proc name_repair_cells {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} continue
        if {[string match eco_* $name] || [string match hold_eco_* $name] || [lsearch -exact $::new_cells $inst] >= 0} continue
        if {[string match hold* $name]} {
            set prefix hold_eco
        } else {
            set prefix eco_repair
        }
        while {[[ord::get_db_block] findInst ${prefix}_$::repair_index] ne "NULL"} {
            incr ::repair_index
        }
        $inst rename ${prefix}_$::repair_index
        incr ::repair_index
        incr count
    }
    return $count
}
set repair_index 0
set delay_index 0
proc repair {{kinds {design setup hold}} {delay_pins {}}} {
    global eco cts place patch
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    if {"design" in $kinds} {
        repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) -match_cell_footprint
    }
    if {"setup" in $kinds} {
        repair_timing -setup -setup_margin $patch(setup_margin) -repair_tns 100 -match_cell_footprint
    }
    if {"hold" in $kinds} {
        unset_dont_use [get_lib_cells $cts(hold_cells)]
        repair_timing -hold -hold_margin $patch(hold_margin) -max_buffer_percent $cts(hold_buffer_percent) -match_cell_footprint
        set_dont_use $place(dont_use)
    }
    # A hold miss that survived an earlier round's repair on extracted wires
    # gets a delay cell on its endpoint pin, since repair_timing judges it on
    # its own estimates and can leave it (RSZ-0064 or a final slack above 0)
    foreach pin $delay_pins {
        while {[[ord::get_db_block] findInst hold_eco_delay_$::delay_index] ne "NULL"} {
            incr ::delay_index
        }
        insert_buffer -buffer_cell $patch(hold_delay_cell) -load_pins [get_pins $pin] \
            -buffer_name hold_eco_delay_$::delay_index -net_name eco_delay_net_$::delay_index
        puts "eco: delay cell hold_eco_delay_$::delay_index ($patch(hold_delay_cell)) ahead of $pin"
        incr ::delay_index
    }
    puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] repair cells added"
    global_connect
    legalise
}

# Repair slew and load on placement estimates before the first route, since
# the new loads on base nets are known there and a miss would cost a round
estimate_parasitics -placement
repair design

# Route every net whose pins changed, and no other
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}
# Route the changed signal nets at wide spacing on the upper layers, where
# the clock trunks run: a new wire on the track beside a trunk added up to
# 3.9 fF to it and 4 ps to the clk_cfg insertion delay at SS
set spacing {}
set width {}
set microns [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set factor [expr {[$layer getName] in $patch(spaced_layers) ? $patch(spacing_factor) : 1}]
    lappend spacing [$layer getName] [expr {$factor * [$layer getSpacing] * $microns}]
    lappend width [$layer getName] [expr {[$layer getWidth] * $microns}]
}
create_ndr -name eco_spaced -spacing $spacing -width $width
set spaced_rule [[ord::get_db_block] findNonDefaultRule eco_spaced]

proc route_changed {before} {
    global out route spaced_rule
    set block [ord::get_db_block]
    set changed [changed_nets $before]
    set cleared 0
    set spaced 0
    foreach name $changed {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
        if {[$net getSigType] eq "SIGNAL"} {
            $net setNonDefaultRule $spaced_rule
            incr spaced
        }
    }
    puts "eco: [llength $changed] nets changed, wires of $cleared cleared, $spaced signal nets at wide spacing"
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
    detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "eco: $violations DRC violations after detailed routing"
    if {$violations} {
        error "eco: detailed routing left $violations DRC violations, see $out/eco_route_drc.rpt"
    }
    # The rule holds only while the router lays these nets: repair_timing
    # cannot undo a change on a net that carries one (ODB-0445), and a net
    # that a later round changes gets it again
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    return $changed
}
set rerouted [route_changed $pins_before]

# Time the routed ECO on extracted wires and repair again where it misses.
# Extraction drops the router's patches from the database that it reads,
# so each round is extracted by the flow's extraction script in a session
# of its own, on a copy written here, and only its SPEF is read back.
proc extract_and_time {name} {
    global out cts eco_dir
    file mkdir $out/$name
    write_db $out/$name/final.odb
    set extract [file join $eco_dir .. flow extract.tcl]
    if {[catch {exec env DATR_OUT=$out/$name openroad -exit -no_init $extract > $out/$name/extract.log 2>@1} message]} {
        error "eco: extraction of $name failed, see $out/$name/extract.log"
    }
    foreach corner $cts(corners) {
        read_spef -corner $corner $out/$name/final.spef
    }
    set worst 0.0
    set ::hold_missed_now {}
    foreach corner $cts(corners) {
        foreach kind {max min} {
            set paths [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1]
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                puts [format "eco: %s worst %s slack %.1f ps at %s" $name [expr {$kind eq "max" ? "setup" : "hold"}] $slack $corner]
                set worst [expr {min($worst, $slack)}]
            }
        }
        # Every hold miss's endpoint, for the next round's delay cells
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            puts [format "eco: %s hold miss %.1f ps at %s, %s" $name [get_property $path slack] $corner $pin]
            lappend ::hold_missed_now $pin
        }
    }
    set ::hold_missed_now [lsort -unique $::hold_missed_now]
    file delete $out/$name/final.odb
    return $worst
}
set hold_missed_before {}
for {set round 1} {$round <= $patch(rounds)} {incr round} {
    if {[extract_and_time eco_round_$round] >= 0.0} break
    if {$round == $patch(rounds)} {
        puts "eco: timing still misses after $round rounds"
        break
    }
    set again [lmap pin $hold_missed_now {expr {$pin in $hold_missed_before ? $pin : [continue]}}]
    set hold_missed_before [lsort -unique [concat $hold_missed_before $hold_missed_now]]
    set pins_round [net_pins]
    global_route -start_incremental -congestion_report_file $out/eco_congestion.rpt
    repair {design setup hold} $again
    lappend rerouted {*}[route_changed $pins_round]
}
if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
}

# Name the repair cells as the ECO's, after the last route, since the
# detailed router keeps its own copy of the names between its runs
puts "eco: [name_repair_cells $base_cells] repair cells named"

# Check that no base cell moved, and count the resized ones
set moved 0
set resized 0
dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $record 0 2]} {
        puts "eco: base cell $name moved"
        incr moved
    }
    if {[[$inst getMaster] getName] ne [lindex $record 4]} {
        puts "eco: base cell $name resized to [[$inst getMaster] getName]"
        incr resized
    }
}
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $base_cells [$inst getName]] ? [continue] : 1}}]]
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved base cells moved, [llength [lsort -unique $rerouted]] nets rerouted"
if {$moved} {
    error "eco: $moved base cells moved"
}
write_db $out/6_3_eco.odb
