# DATR spare cells

source [file dirname [info script]]/load.tcl
read_db $out/4_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($floorplan(halo) * $dbu)}]

# Size a cluster from its cells
set cluster_width 0
foreach {role cell} $spare(cells) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell for $role"
    }
    dict set masters $role $master
    incr cluster_width [$master getWidth]
}
set row_width [expr {int(ceil(double($cluster_width) / $spare(cluster_rows) / $site_width)) * $site_width}]
set reach_x [expr {$row_width / 2 + $site_width * 4 + $halo}]
set reach_y [expr {$spare(cluster_rows) * $row_height / 2 + $row_height + $halo}]

# Spread the grid evenly over the core
set columns [expr {max(1, round([$core dx] / ($spare(pitch) * $dbu)))}]
set lines [expr {max(1, round([$core dy] / ($spare(pitch) * $dbu)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($lines)}]
set grid_x {}
for {set i 0} {$i < $columns} {incr i} {
    lappend grid_x [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
}
set grid_y {}
for {set j 0} {$j < $lines} {incr j} {
    lappend grid_y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
}

# Find the pin channels, the gaps narrower than the pitch between macros side by side
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set channels {}
foreach west $macros {
    foreach east $macros {
        set gap [expr {[$east xMin] - [$west xMax]}]
        if {$gap <= 0 || $gap >= $spare(pitch) * $dbu} continue
        if {[$east yMin] >= [$west yMax] || [$west yMin] >= [$east yMax]} continue
        lappend channels [list [$west xMax] [expr {max([$west yMin], [$east yMin])}] [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
    }
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1}]
}

# Keep the grid points whose cluster clears every macro and channel
set points {}
foreach y $grid_y {
    foreach x $grid_x {
        set x0 [expr {$x - $reach_x}]
        set y0 [expr {$y - $reach_y}]
        set x1 [expr {$x + $reach_x}]
        set y1 [expr {$y + $reach_y}]
        set clear 1
        foreach macro $macros {
            if {[overlaps [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]] $x0 $y0 $x1 $y1]} {
                set clear 0
            }
        }
        foreach channel $channels {
            lassign $channel cx0 cy0 cx1 cy1
            if {[overlaps [list $cx0 $cy0 $cx1 [expr {$cy1 + $halo}]] $x0 $y0 $x1 $y1]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend points [list $x $y grid [expr {round($x - $step_x / 2)}] [expr {round($y - $step_y / 2)}] \
                [expr {round($x + $step_x / 2)}] [expr {round($y + $step_y / 2)}]]
        }
    }
}

# Add a column along each channel at the grid's rows
foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2 / $site_width * $site_width}]
    foreach y $grid_y {
        if {$y - $reach_y < $cy0 || $y + $reach_y > $cy1} continue
        lappend points [list $x $y channel $cx0 [expr {round($y - $step_y / 2)}] $cx1 [expr {round($y + $step_y / 2)}]]
    }
}
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]

# Find each register's clock domain
set root_domain [dict create]
foreach {domain mux} $floorplan(clock_muxes) {
    dict set roots $domain [[[$block findInst $mux.u_select] findITerm Y] getNet]
    dict set root_domain [[[$block findInst $mux.u_select] findITerm Y] getNet] $domain
}
set registers {}
set enables [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict incr enables [[$inst findITerm SE] getNet]
    }
    if {![string match SDFH* $master]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet] $root_domain]
    if {$domain eq ""} {
        error "spares: [$inst getName] is clocked by no functional domain"
    }
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $domain]
}
if {![dict size $enables]} {
    error "spares: no clock gate to take the scan enable net from"
}
set scan_enable [lindex [lsort -stride 2 -index 1 -integer -decreasing $enables] 0]

# Collect the fixed cells that a cluster must step around
set blocked [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
}

# Find the rows nearest a point that span the cluster's width
proc cluster_rows {x y} {
    global block spare row_width row_height
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x - $row_width || [$box xMax] < $x + $row_width} continue
        lappend found [list [expr {abs(([$box yMin] + $row_height / 2) - $y)}] $row]
    }
    set nearest [lrange [lsort -integer -index 0 $found] 0 [expr {$spare(cluster_rows) - 1}]]
    if {[llength $nearest] < $spare(cluster_rows)} {
        error "spares: only [llength $nearest] rows at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    return [lsort -integer -index 0 [lmap entry $nearest {list [[[lindex $entry 1] getBBox] yMin] [lindex $entry 1]}]]
}

# Find the first free site at or after x in a row
proc free_site {row x width} {
    global blocked site_width
    set box [$row getBBox]
    set x [expr {[$box xMin] + ($x - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $blocked [$box yMin]] ? [dict get $blocked [$box yMin]] : {}}] {
            lassign $span x0 x1
            if {$x < $x1 && $x0 < $x + $width} {
                set x [expr {[$box xMin] + ($x1 - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
                set moved 1
            }
        }
    }
    if {$x + $width > [$box xMax]} {
        error "spares: row [$row getName] is full at [expr {$x / 1000.0}]"
    }
    return $x
}

set untouchable {}
set clusters 0
set area 0.0
set domains [dict create]
foreach point $points {
    lassign $point x y kind cell_x0 cell_y0 cell_x1 cell_y1
    set cluster $clusters
    incr clusters

    # Give the bank to the domain with most registers in the grid cell
    set counts [dict create]
    foreach register $registers {
        lassign $register rx ry domain
        if {$rx >= $cell_x0 && $rx < $cell_x1 && $ry >= $cell_y0 && $ry < $cell_y1} {
            dict incr counts $domain
        }
    }
    set domain $spare(default_domain)
    set most 0
    foreach name $stitch(domain_order) {
        if {[dict exists $counts $name] && [dict get $counts $name] > $most} {
            set domain $name
            set most [dict get $counts $name]
        }
    }
    dict incr domains $domain

    # Create the cells and their nets. The tie net must not share the TIELO's
    # name: a SPEF reader takes the net's node spare_1_low:5 for pin 5 of the
    # instance spare_1_low and drops it.
    set prefix spare_$cluster
    set low [odb::dbNet_create $block ${prefix}_tie_low]
    set gated [odb::dbNet_create $block ${prefix}_gclk]
    set cells {}
    foreach {role cell} $spare(cells) {
        set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_$role]
        odb::dbStringProperty_create $inst spare_role $role
        odb::dbIntProperty_create $inst spare_cluster $cluster
        lappend cells $inst
        switch -glob -- $role {
            low {
                [$inst findITerm L] connect $low
            }
            high {}
            gate {
                # Hold the functional enable on scan_en, not on the tie. The gate
                # then passes CLK & scan_en just as with the enable tied low, but
                # the timer stops the clock at a gate whose enable is tied low,
                # whatever its test enable, and the links behind the spare
                # flip-flops would be timed in no mode.
                [$inst findITerm CLK] connect [dict get $roots $domain]
                [$inst findITerm ENA] connect $scan_enable
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm GCLK] connect $gated
                odb::dbStringProperty_create $inst spare_domain $domain
            }
            flop* {
                [$inst findITerm CLK] connect $gated
                [$inst findITerm D] connect $low
                [$inst findITerm SI] connect $low
                [$inst findITerm SE] connect $scan_enable
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend untouchable $inst
            }
        }
    }

    # Pack the cells row by row around the point, stepping around taps
    set rows [cluster_rows $x $y]
    set row_index 0
    set used 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$used > 0 && $used + $width > $row_width && $row_index < [llength $rows] - 1} {
            incr row_index
            set used 0
        }
        lassign [lindex $rows $row_index] row_y row
        if {$used == 0} {
            set cursor [expr {$x - $row_width / 2}]
        }
        set cursor [free_site $row $cursor $width]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        odb::dbIntProperty_create $inst spare_x $cursor
        odb::dbIntProperty_create $inst spare_y $row_y
        dict lappend blocked $row_y [list $cursor [expr {$cursor + $width}]]
        set cursor [expr {$cursor + $width}]
        incr used $width
        set area [expr {$area + $width * double($row_height) / $dbu / $dbu}]
    }
    puts [format "spares: cluster %d at %.1f %.1f (%s), %s bank, %d registers of the grid cell in %s" $cluster \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $kind $domain $most $domain]
}
odb::dbIntProperty_create $block spare_clusters $clusters

# Connect the supplies before the logic gates become dont_touch, because
# global_connect skips dont_touch cells
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

set total [expr {$clusters * [llength $spare(cells)] / 2}]
puts [format "spares: %d clusters, %d cells, %.1f um2, grid %d x %d at %.1f x %.1f um" $clusters $total $area \
    $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
dict for {domain count} $domains {
    puts "spares: $domain gains $count spare banks, $count clock-gate sinks and [expr {2 * $count}] flip-flops"
}
write_db $out/4_1_spares.odb
