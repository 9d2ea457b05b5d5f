# DATR floorplan and scan check

source [file dirname [info script]]/../flow/settings.tcl

set odb_file $::env(DATR_ODB)
set chains_required [expr {[info exists ::env(DATR_CHAINS)] && $::env(DATR_CHAINS) eq "1"}]
if {![file exists $odb_file]} {
    puts "check_floorplan: FAIL database: $odb_file is missing"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item ok detail} {
    global failures
    puts [format "check_floorplan: %-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $odb_file, core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um"

# collect macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set expected [concat $floorplan(sample_rams) $floorplan(soft_rams) $floorplan(fifo_rams)]
result macro_count [expr {[llength $macros] == [llength $expected]}] "[llength $macros] macros, [llength $expected] planned"

# utilisation at floorplan
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set macro_area 0.0
foreach macro $macros {
    set box [$macro getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$property eq "NULL"} {
    result utilisation 0 "the database has no floorplan_cell_area"
} else {
    set planned [expr {([$property getValue] * (1.0 + $floorplan(growth)) + $macro_area) / $core_area}]
    result utilisation [expr {abs($planned - $floorplan(utilisation)) <= 0.01}] \
        [format "%.1f%% at floorplan, target %.1f%%" [expr {100 * $planned}] [expr {100 * $floorplan(utilisation)}]]
}
set cell_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "check_floorplan: note utilisation now %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# macro legality
set grid [$tech getManufacturingGrid]
set legal 1
set detail "inside the core, on the grid, fixed, no overlap"
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set legal 0
        set detail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        set legal 0
        set detail "$name is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal 0
        set detail "$name is [$macro getPlacementStatus], not fixed"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set legal 0
            set detail "$name overlaps [$other getName]"
        }
    }
}
result macro_legal $legal $detail

# orientation, facing pairs and the south-flush row
set order ""
set row_ok 1
foreach name $expected {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
        set row_ok 0
        append order " $name:missing"
        continue
    }
    append order " [$macro getOrient]"
    if {[[$macro getBBox] yMin] != [$core yMin]} {
        set row_ok 0
    }
}
set orient_ok [expr {[string trim $order] eq "MY R0 MY R0 MY R0 MY R0"}]
result orientation $orient_ok "sample, soft and FIFO pairs:$order, planned MY then R0 for each pair"
result south_row $row_ok "every macro flush with the core's south edge"
set channel_ok 1
set channels {}
foreach {west east} [concat [lrange $floorplan(sample_rams) 0 1] [lrange $floorplan(sample_rams) 2 3] $floorplan(soft_rams) $floorplan(fifo_rams)] {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    lappend channels [format %.2f $gap]
    if {abs($gap - $floorplan(channel)) > 0.1} {
        set channel_ok 0
    }
}
result channels $channel_ok "pin channels $channels um, planned $floorplan(channel)"

# band above the macro row
set top 0
foreach macro $macros {
    set top [expr {max($top, [[$macro getBBox] yMax])}]
}
set band [um [expr {[$core yMax] - $top}]]
result band [expr {$band >= $floorplan(band_min)}] [format "%.2f um above the macro row, at least %.1f" $band $floorplan(band_min)]

# keep-outs around the macros, for cells once they are legalised
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst $cells {
    if {![$inst isPlaced]} continue
    if {([[$inst getBBox] xMin] - [$core xMin]) % [$site getWidth] || ([[$inst getBBox] yMin] - [$core yMin]) % [$site getHeight]} {
        set legal 0
        break
    }
}
set halo [expr {round($floorplan(halo) * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set objects [lmap row [$block getRows] {list [$row getName] [$row getBBox]}]
    if {$legal} {
        lappend objects {*}[lmap inst $cells {expr {[$inst isPlaced] ? [list [$inst getName] [$inst getBBox]] : [continue]}}]
    }
    foreach object $objects {
        lassign $object name cell
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders $name
        }
    }
}
set judged [expr {$legal ? "cells or rows" : "rows (cells are not legalised yet)"}]
result keep_out [expr {![llength $intruders]}] "[llength $intruders] $judged within $floorplan(halo) um of a macro [lrange $intruders 0 4]"
set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $floorplan(row_min_width)} {
        incr short_rows
    }
}
result short_rows [expr {!$short_rows}] "$short_rows rows under $floorplan(row_min_width) um"

# pin sides by prefix
set sample_east [[[$block findInst [lindex $floorplan(sample_rams) end]] getBBox] xMax]
set soft_west [[[$block findInst [lindex $floorplan(soft_rams) 0]] getBBox] xMin]
set fifo_west [[[$block findInst [lindex $floorplan(fifo_rams) 0]] getBBox] xMax]
set fifo_east [[[$block findInst [lindex $floorplan(fifo_rams) 1]] getBBox] xMin]
set north_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [expr {round(4 * $dbu)}]
set rules {
    fe_*        {north 0 sample_east}
    dec_*       {south sample_east soft_west}
    cfg_*       {east}
    rst_cfg_n   {east}
    scan_clk    {north north_low north_high}
    scan_*      {west}
    clk_core    {north north_low north_high}
    clk_cfg     {north north_low north_high}
    rst_core_n  {north north_low north_high}
    clk_dec     {south fifo_west fifo_east}
    rst_dec_n   {south fifo_west fifo_east}
}
set bounds [dict create 0 [$die xMin] sample_east $sample_east soft_west $soft_west fifo_west $fifo_west \
    fifo_east $fifo_east north_low [expr {$north_middle - $reach}] north_high [expr {$north_middle + $reach}]]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern candidate} $rules {
        if {[string match $pattern $name]} {
            set rule $candidate
            break
        }
    }
    incr counted
    if {$rule eq ""} {
        lappend misplaced "$name:no_rule"
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        lappend misplaced "$name:unplaced"
        continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
        [expr {[$die xMax] - $x}] east [expr {$x - [$die xMin]}] west]
    lassign [lsort -integer -stride 2 -index 0 $edges] distance side
    if {$distance > $reach} {
        set side inside
    }
    lassign $rule wanted low high
    set ok [expr {$side eq $wanted}]
    if {$ok && $low ne ""} {
        set ok [expr {$x >= [dict get $bounds $low] && $x <= [dict get $bounds $high]}]
    }
    if {!$ok} {
        lappend misplaced "$name:$side"
    }
}
result pin_sides [expr {![llength $misplaced]}] "$counted pins, [llength $misplaced] off their edge or span [lrange $misplaced 0 5]"

# clock muxes beside their pins
set far {}
foreach {pin prefix} $floorplan(clock_muxes) {
    set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    foreach inst $cells {
        if {![string match $prefix.* [$inst getName]]} continue
        set cell [$inst getBBox]
        set distance [um [expr {abs([$cell xMin] - [$box xMin]) + abs([$cell yMin] - [$box yMin])}]]
        if {$distance > 10} {
            lappend far "[$inst getName]:[format %.1f $distance]um"
        }
    }
}
result clock_muxes [expr {![llength $far]}] "[llength $far] mux cells over 10 um from their pin [lrange $far 0 3]"

# routing layers
set max_signal [$block getMaxRoutingLayer]
set max_name [expr {$max_signal > 0 ? [[$tech findRoutingLayer $max_signal] getName] : "unset"}]
result signal_layers [expr {$max_name eq "M7"}] "signal routing up to $max_name, planned M7"
set wrong {}
set decoder [odb::dbWireDecoder]
set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
                lappend wrong "[$net getName]:[[$shape getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $layer_codes && [[$decoder getLayer] getRoutingLevel] > 7} {
            lappend wrong "[$net getName]:[[$decoder getLayer] getName]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend wrong "[$bterm getName]:[[$box getTechLayer] getName]"
            }
        }
    }
}
set mesh {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach layer {M8 M9} {
        set found 0
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
                        set found 1
                    }
                }
            }
        }
        if {!$found} {
            lappend mesh "$name:$layer"
        }
    }
}
result supply_layers [expr {![llength $wrong] && ![llength $mesh]}] \
    "signals on M8 or M9: [llength $wrong] [lrange $wrong 0 3]; supply mesh missing on: [expr {[llength $mesh] ? $mesh : "none"}]"

# supply pins
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $open]}] "[llength $open] supply pins off their net [lrange $open 0 3]"

# outline, pins, macro places and grid of release 1.1
source [file dirname [info script]]/kept_floorplan.tcl
set kept_file [file dirname [info script]]/../flow/kept_floorplan.txt
if {![file exists $kept_file]} {
    result kept_floorplan 0 "$kept_file is missing"
} else {
    set file [open $kept_file]
    set kept [lsearch -all -inline -not -regexp [split [string trim [read $file]] \n] {^#}]
    close $file
    set now [kept_floorplan_lines $block]
    set differ [lmap line $now {expr {$line in $kept ? [continue] : $line}}]
    set lost [lmap line $kept {expr {$line in $now ? [continue] : $line}}]
    result kept_floorplan [expr {![llength $differ] && ![llength $lost]}] \
        "[llength $now] lines of die, pins, macros and grid, [llength $differ] changed or new, [llength $lost] lost [lrange [concat $differ $lost] 0 2]"
}

# scan chains
# Find the next chain element behind a net. Repair puts buffers and hold
# cells on the scan path, and the QN net also feeds functional logic, so
# search every buffer branch and take the first SI, lockup D or scan_out.
proc next_stage {net} {
    set queue [list $net]
    set visited [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match DLL* $master]} {
                return [list latch $inst]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }

            # Pass the scan_en gate in front of each scan_out port
            if {[[$iterm getMTerm] getName] eq $::stitch(gate_chain_pin) && [[$inst getMaster] getName] eq $::stitch(scan_out_gate)} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

set lengths {}
set broken {}
for {set index 0} {$index < $scan(chains)} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        lappend broken "scan_in\[$index\]:missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    set seen [dict create]
    while {$net ne "NULL"} {
        set stage [next_stage $net]
        if {![llength $stage]} break
        lassign $stage kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $seen [$object getName]]} break
        dict set seen [$object getName] 1
        if {$kind eq "flop"} {
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm Q] getNet]
        }
    }
    if {$end eq ""} {
        lappend broken "scan_in\[$index\]:open after $length flops"
    } else {
        lappend lengths $length
    }
}
if {[llength $lengths] == 0} {
    set detail "not stitched: no scan_in reaches a scan_out"
    result scan_chains [expr {!$chains_required}] $detail
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {($longest - $shortest) / double($longest)}]
    result scan_chains [expr {[llength $lengths] == $scan(chains) && ![llength $broken] && $spread <= $scan(balance)}] \
        [format "%d of %d chains, %d to %d flops (%.1f%% apart) %s" [llength $lengths] $scan(chains) $shortest $longest \
        [expr {100 * $spread}] [lrange $broken 0 3]]
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}
puts "check_floorplan: PASS"
