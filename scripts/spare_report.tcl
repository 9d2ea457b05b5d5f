# DATR spare cell report

source [file dirname [info script]]/../flow/settings.tcl

set failures 0

proc result {item ok detail} {
    global failures
    puts [format "spare_report: %s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item [string trimright $detail]]
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "spare_report: FAIL, $failures items"
        exit 1
    }
    puts "spare_report: PASS"
    exit 0
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Check the settings
foreach name {spare(cells) spare(distance_limit) stitch(domain_order)} {
    if {![info exists $name]} {
        result settings 0 "$name is not set in flow/settings.tcl"
        finish
    }
}
if {[llength $spare(cells)] % 2 || ![llength $spare(cells)] || ![string is double -strict $spare(distance_limit)]} {
    result settings 0 "spare(cells) is not a list of role and cell pairs, or spare(distance_limit) is not a number"
    finish
}
set masters [dict create]
set kinds {}
foreach {role cell} $spare(cells) {
    dict set masters $role $cell
    set kind [regsub {\d+$} $role ""]
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
}
set roles [dict keys $masters]
set logic_roles [lmap role $roles {expr {[regexp {^(gate|flop\d*|low|high)$} $role] ? [continue] : $role}}]
puts "spare_report: [llength $roles] roles in [llength $kinds] kinds, distance limit $spare(distance_limit) um"

# Read the database
set odb_file [expr {[info exists ::env(DATR_ODB)] ? $::env(DATR_ODB) : ""}]
if {$odb_file eq "" || ![file exists $odb_file]} {
    result database 0 "'$odb_file' is missing"
    finish
}
puts "spare_report: reading $odb_file"
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the cluster count, or the highest cluster seen when the property is lost
set property [odb::dbIntProperty_find $block spare_clusters]
if {$property ne "NULL"} {
    set clusters [$property getValue]
} else {
    set clusters 0
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            set clusters [expr {max($clusters, $cluster + 1)}]
        }
    }
}

# Apply the requested fault to the cluster nearest the core centre
if {[info exists ::env(DATR_SPARE_FAULT)] && $::env(DATR_SPARE_FAULT) ne ""} {
    set fault $::env(DATR_SPARE_FAULT)
    set known {remove_cluster untie_input move swap_master drive_output untie_enable}
    if {$fault ni $known} {
        puts "spare_report: error, unknown fault '$fault' (known: $known)"
        exit 2
    }
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set target ""
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        set inst [$block findInst spare_${cluster}_gate]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$target eq "" || $distance < $nearest} {
            set target $cluster
            set nearest $distance
        }
    }
    if {$target eq ""} {
        puts "spare_report: error, no spare clock gate to place the fault $fault near"
        exit 2
    }
    set prefix spare_${target}
    switch -- $fault {
        remove_cluster {
            set removed 0
            foreach inst [$block getInsts] {
                if {[string match ${prefix}_* [$inst getName]]} {
                    $inst setDoNotTouch 0
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            set detail "$removed cells of cluster $target destroyed"
        }
        untie_input {
            set inst [$block findInst ${prefix}_nand0]
            set functional ""
            foreach flop [$block getInsts] {
                if {[string match SDFH* [[$flop getMaster] getName]] && ![string match spare_* [$flop getName]]} {
                    set functional [[$flop findITerm D] getNet]
                    break
                }
            }
            if {$functional in {"" NULL}} {
                puts "spare_report: error, no functional flip-flop D net for the fault $fault"
                exit 2
            }
            $inst setDoNotTouch 0
            set iterm [$inst findITerm A]
            $iterm disconnect
            $iterm connect $functional
            $inst setDoNotTouch 1
            set detail "[$inst getName]/A moved to [$functional getName]"
        }
        move {
            set inst [$block findInst ${prefix}_xor]
            set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 4 * $site_width}] $y
            $inst setPlacementStatus FIRM
            set detail "[$inst getName] moved four sites east"
        }
        swap_master {
            set inst [$block findInst ${prefix}_flop0]
            set bigger [regsub {x1_} [[$inst getMaster] getName] x2_]
            $inst swapMaster [$db findMaster $bigger]
            set detail "[$inst getName] resized to $bigger"
        }
        drive_output {
            set inst [$block findInst ${prefix}_inv0]
            set net [odb::dbNet_create $block fault_net]
            set load [odb::dbInst_create $block [$db findMaster $platform(buffer)] fault_load]
            $load setLocation {*}[$inst getLocation]
            $load setPlacementStatus PLACED
            [$load findITerm A] connect $net
            $inst setDoNotTouch 0
            [$inst findITerm Y] connect $net
            $inst setDoNotTouch 1
            set detail "[$inst getName]/Y drives fault_load/A"
        }
        untie_enable {
            set inst [$block findInst ${prefix}_gate]
            set functional ""
            foreach gate [$block getInsts] {
                if {[string match ICG* [[$gate getMaster] getName]] && ![string match spare_* [$gate getName]]} {
                    set functional [[$gate findITerm ENA] getNet]
                    break
                }
            }
            if {$functional in {"" NULL}} {
                puts "spare_report: error, no functional clock gate enable for the fault $fault"
                exit 2
            }
            set iterm [$inst findITerm ENA]
            $iterm disconnect
            $iterm connect $functional
            set detail "[$inst getName]/ENA moved to [$functional getName]"
        }
    }
    puts "spare_report: fault $fault applied, $detail"
}

# Sort every instance into spares, cells to measure and cells set aside
set spare_insts [dict create]
set strays {}
set cells {}
set unplaced {}
set aside 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_([a-z]+\d*)$} $name -> cluster role]} {
        if {$cluster < $clusters && $role in $roles} {
            dict set spare_insts $cluster $role $inst
        } else {
            lappend strays $name
        }
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr aside
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced $name
        continue
    }
    set box [$inst getBBox]
    lappend cells $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
puts "spare_report: $clusters clusters, [expr {[llength $cells] / 3}] cells to measure, $aside taps, fillers and decaps set aside"

# List the clusters and their cells by domain
set area 0.0
set listed 0
set listing [dict create]
foreach cluster [lsort -integer [dict keys $spare_insts]] {
    set domain none
    if {[dict exists $spare_insts $cluster gate]} {
        set value [odb::dbStringProperty_find [dict get $spare_insts $cluster gate] spare_domain]
        if {$value ne "NULL"} {
            set domain [$value getValue]
        }
    }
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set lines {}
    foreach role $roles {
        if {![dict exists $spare_insts $cluster $role]} continue
        set inst [dict get $spare_insts $cluster $role]
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr listed
        lappend lines [format "    %-18s %-22s %9.3f %8.3f" [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]]]
        if {$role eq "gate"} {
            incr domain_sinks($domain)
        } elseif {[string match flop* $role]} {
            incr domain_flops($domain)
        }
    }
    incr domain_clusters($domain)
    dict lappend listing $domain [format "  cluster %-3d centre %7.2f %7.2f um  %s" $cluster \
        [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] $domain] {*}$lines
}
set domains [concat [lmap domain $stitch(domain_order) {expr {[dict exists $listing $domain] ? $domain : [continue]}}] \
    [lmap domain [dict keys $listing] {expr {$domain in $stitch(domain_order) ? [continue] : $domain}}]]
set summary [list [format "%d clusters, %d cells, %.1f um2" [dict size $spare_insts] $listed $area]]
foreach domain $domains {
    incr domain_sinks($domain) 0
    incr domain_flops($domain) 0
    lappend summary [format "%s: %d clusters, %d clock-gate sinks, %d flip-flops" $domain \
        $domain_clusters($domain) $domain_sinks($domain) $domain_flops($domain)]
}
foreach line $summary {
    puts "spare_report: $line"
}
if {[info exists ::env(DATR_SPARE_LISTING)] && $::env(DATR_SPARE_LISTING) ne ""} {
    file mkdir [file dirname $::env(DATR_SPARE_LISTING)]
    set file [open $::env(DATR_SPARE_LISTING) w]
    puts $file "Spare cells of $odb_file\n"
    puts $file [join $summary \n]
    foreach domain $domains {
        puts $file "\n$domain"
        puts $file [join [dict get $listing $domain] \n]
    }
    close $file
    puts "spare_report: listing in $::env(DATR_SPARE_LISTING)"
}

# Check that every cluster is complete
set incomplete {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set missing [lmap role $roles {expr {[dict exists $spare_insts $cluster $role] ? [continue] : $role}}]
    if {[llength $missing] == [llength $roles]} {
        lappend incomplete "cluster $cluster is missing"
    } elseif {[llength $missing]} {
        lappend incomplete "cluster $cluster lacks $missing"
    }
}
if {$property eq "NULL"} {
    result clusters 0 "the block has no spare_clusters property, $clusters clusters seen by name"
} else {
    result clusters [expr {$clusters > 0 && ![llength $incomplete] && ![llength $strays]}] \
        "$clusters clusters, $listed of [expr {$clusters * [llength $roles]}] cells present, [llength $strays] outside the clusters [join [lrange [concat $incomplete $strays] 0 3]]"
}

# Check each spare against its name, place and master
set wrong_properties {}
set moved {}
set swapped {}
foreach cluster [lsort -integer [dict keys $spare_insts]] {
    dict for {role inst} [dict get $spare_insts $cluster] {
        set name [$inst getName]
        set found [dict create]
        foreach {key type} {spare_role String spare_cluster Int spare_x Int spare_y Int spare_domain String} {
            set value [odb::db${type}Property_find $inst $key]
            if {$value ne "NULL"} {
                dict set found $key [$value getValue]
            }
        }
        set required {spare_role spare_cluster spare_x spare_y}
        if {$role eq "gate"} {
            lappend required spare_domain
        }
        foreach key $required {
            if {![dict exists $found $key]} {
                lappend wrong_properties "$name:no_$key"
            }
        }
        if {[dict exists $found spare_role] && [dict get $found spare_role] ne $role} {
            lappend wrong_properties "$name:spare_role=[dict get $found spare_role]"
        }
        if {[dict exists $found spare_cluster] && [dict get $found spare_cluster] != $cluster} {
            lappend wrong_properties "$name:spare_cluster=[dict get $found spare_cluster]"
        }
        if {$role eq "gate" && [dict exists $found spare_domain] && [dict get $found spare_domain] ni $stitch(domain_order)} {
            lappend wrong_properties "$name:spare_domain=[dict get $found spare_domain]"
        }

        # Note that OpenDB calls the DEF status FIXED by the name FIRM.
        lassign [$inst getLocation] x y
        if {![dict exists $found spare_x] || ![dict exists $found spare_y]} {
            lappend moved "$name:unknown_place"
        } elseif {$x != [dict get $found spare_x] || $y != [dict get $found spare_y]} {
            lappend moved [format "%s:%.3f,%.3f_placed_at_%.3f,%.3f" $name [um $x] [um $y] \
                [um [dict get $found spare_x]] [um [dict get $found spare_y]]]
        } elseif {[$inst getPlacementStatus] ne "FIRM"} {
            lappend moved "$name:[$inst getPlacementStatus]"
        }

        set master [[$inst getMaster] getName]
        if {$master ne [dict get $masters $role]} {
            lappend swapped "$name:$master"
        }
    }
}
result properties [expr {![llength $wrong_properties]}] \
    "$listed spares, [llength $wrong_properties] properties missing or wrong [join [lrange $wrong_properties 0 3]]"
result placement [expr {![llength $moved]}] "[llength $moved] of $listed spares moved or not fixed [join [lrange $moved 0 3]]"
result masters [expr {![llength $swapped]}] "[llength $swapped] of $listed spares off their master [join [lrange $swapped 0 3]]"

# Find why a pin is not tied low by a TIELO
proc untied {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "[$inst getName]/$pin:no_pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "[$inst getName]/$pin:open"
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength [$net getBTerms]] || [llength $drivers] != 1 \
        || ![string match TIELO* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        return "[$inst getName]/$pin:[$net getName]"
    }
    return ""
}

# Check the logic gates' ties, loads and dont_touch
set untied_inputs {}
set driving {}
set touchable {}
set inputs 0
foreach cluster [lsort -integer [dict keys $spare_insts]] {
    foreach role $logic_roles {
        if {![dict exists $spare_insts $cluster $role]} continue
        set inst [dict get $spare_insts $cluster $role]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                incr inputs
                set reason [untied $inst $pin]
                if {$reason ne ""} {
                    lappend untied_inputs $reason
                }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$others} {
                    lappend driving "[$inst getName]/$pin:[$net getName]"
                }
            }
        }
        if {![$inst isDoNotTouch]} {
            lappend touchable [$inst getName]
        }
    }
}
result logic_inputs [expr {![llength $untied_inputs]}] \
    "[llength $untied_inputs] of $inputs logic gate inputs not tied by a TIELO [join [lrange $untied_inputs 0 3]]"
result logic_outputs [expr {![llength $driving]}] "[llength $driving] logic gate outputs drive a pin or port [join [lrange $driving 0 3]]"
result logic_touch [expr {![llength $touchable]}] "[llength $touchable] logic gates not dont_touch [join [lrange $touchable 0 3]]"

# Check the banks' ties and that the flow may still resize and stitch them
set untied_banks {}
set fixed_banks {}
set bank_pins 0
# The gate's functional enable is held on scan_en with its test enable, since
# the timer stops the clock at a gate whose enable is tied low
foreach cluster [lsort -integer [dict keys $spare_insts]] {
    dict for {role inst} [dict get $spare_insts $cluster] {
        switch -glob -- $role {
            gate {
                set enable [[$inst findITerm ENA] getNet]
                set test [[$inst findITerm SE] getNet]
                if {$enable eq "NULL" || $enable ne $test} {
                    lappend untied_banks "[$inst getName]/ENA:[expr {$enable eq "NULL" ? "open" : [$enable getName]}]"
                }
            }
            flop* {
                set reason [untied $inst D]
                if {$reason ne ""} {
                    lappend untied_banks $reason
                }
            }
            default {continue}
        }
        incr bank_pins
        if {[$inst isDoNotTouch]} {
            lappend fixed_banks [$inst getName]
        }
    }
}
result bank_ties [expr {![llength $untied_banks]}] \
    "[llength $untied_banks] of $bank_pins bank pins off their tie (D on a TIELO, ENA on the gate's scan enable) [join [lrange $untied_banks 0 3]]"
result bank_touch [expr {![llength $fixed_banks]}] "[llength $fixed_banks] clock gates or flip-flops dont_touch [join [lrange $fixed_banks 0 3]]"

# Bucket the spares of each kind on a grid one distance limit wide
set grid [expr {$spare(distance_limit) * $dbu}]
set buckets [dict create]
set spots [dict create]
foreach kind $kinds {
    dict set spots $kind {}
}
foreach cluster [lsort -integer [dict keys $spare_insts]] {
    dict for {role inst} [dict get $spare_insts $cluster] {
        set kind [regsub {\d+$} $role ""]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        dict lappend buckets "$kind [expr {int(floor($x / $grid))}] [expr {int(floor($y / $grid))}]" $x $y [$inst getName]
        dict lappend spots $kind $x $y [$inst getName]
    }
}

# Measure the distance from each cell to the nearest spare of each kind. A
# spare found within one grid width is exact, because every spare outside the
# 3 x 3 buckets around the cell is further. Beyond that, every spare is scanned.
proc measure {cells kinds} {
    global buckets spots grid
    set candidates [dict create]
    set limit_squared [expr {$grid * $grid}]
    foreach kind $kinds {
        set worst($kind) {-1 {} 0 0 {}}
        set over($kind) 0
    }
    foreach {name x y} $cells {
        set column [expr {int(floor($x / $grid))}]
        set row [expr {int(floor($y / $grid))}]
        if {![dict exists $candidates "$column $row"]} {
            set near [dict create]
            foreach kind $kinds {
                dict set near $kind {}
                for {set i -1} {$i <= 1} {incr i} {
                    for {set j -1} {$j <= 1} {incr j} {
                        set bucket "$kind [expr {$column + $i}] [expr {$row + $j}]"
                        if {[dict exists $buckets $bucket]} {
                            dict lappend near $kind {*}[dict get $buckets $bucket]
                        }
                    }
                }
            }
            dict set candidates "$column $row" $near
        }
        set near [dict get $candidates "$column $row"]
        foreach kind $kinds {
            set best Inf
            set nearest ""
            foreach {sx sy spare} [dict get $near $kind] {
                set squared [expr {($x - $sx) ** 2 + ($y - $sy) ** 2}]
                if {$squared < $best} {
                    set best $squared
                    set nearest $spare
                }
            }
            if {$best > $limit_squared} {
                incr over($kind)
                foreach {sx sy spare} [dict get $spots $kind] {
                    set squared [expr {($x - $sx) ** 2 + ($y - $sy) ** 2}]
                    if {$squared < $best} {
                        set best $squared
                        set nearest $spare
                    }
                }
            }
            if {$best > [lindex $worst($kind) 0]} {
                set worst($kind) [list $best $name $x $y $nearest]
            }
        }
    }
    return [lmap kind $kinds {list {*}$worst($kind) $over($kind)}]
}

set start [clock milliseconds]
result cells [expr {[llength $cells] && ![llength $unplaced]}] \
    "[expr {[llength $cells] / 3}] placed cells to measure, [llength $unplaced] unplaced [join [lrange $unplaced 0 3]]"
set worst [measure $cells $kinds]
puts [format "spare_report: distances measured in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
foreach kind $kinds figures $worst {
    lassign $figures squared name x y nearest over
    if {$squared < 0} {
        result distance_$kind 0 "no cell measured"
    } elseif {$nearest eq ""} {
        result distance_$kind 0 "no spare of this kind is left"
    } else {
        set distance [um [expr {sqrt($squared)}]]
        result distance_$kind [expr {!$over}] [format "worst %.1f um, limit %.1f, %s at %.2f %.2f from %s, %d cells over" \
            $distance $spare(distance_limit) $name [um $x] [um $y] $nearest $over]
    }
}

finish
