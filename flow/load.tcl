# DATR stage setup

source [file dirname [info script]]/settings.tcl
set out $::env(DATR_OUT)

proc read_kit {} {
    global platform
    read_lef $platform(tech_lef)
    foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] {
        read_lef $lef
    }
    read_libraries
}

# Read the slow corner alone, or every listed corner for repair across them.
# The macros have one typical view, which serves each corner.
proc read_libraries {{corners {}}} {
    global platform

    # The kit's Liberty has timing groups on output pins that STA ignores.
    suppress_message STA 1212
    if {![llength $corners]} {
        foreach lib [concat $platform(libs) $platform(macro_libs)] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $platform(libs) {
            read_liberty -corner $corner [string map [list _$platform(corner)_ _${corner}_] $lib]
        }
        foreach lib $platform(macro_libs) {
            read_liberty -corner $corner [macro_library $lib $corner]
        }
    }
}

# Copy a macro's Liberty under a library name of the corner's own, because
# OpenSTA reads a second library of the same name into the first corner only.
proc macro_library {lib corner} {
    global out
    file mkdir $out/corner_libs
    set copy $out/corner_libs/[file rootname [file tail $lib]]_$corner.lib
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regsub {library\s*\(\s*"?(\w+)"?\s*\)} $text "library (\\1_$corner)" text]} {
        error "load: no library name in $lib"
    }
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# Read the SDC and stop on a name that matches nothing or an endpoint
# that no constraint reaches, since either would hide paths from repair.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(DATR_SDC)
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*WARNING STA-\d+.*(?:not found|no valid objects).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints: [llength $unmatched] names match nothing in $::env(DATR_SDC)"
    }

    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set messages [utl::teeStringEnd]
    if {[regexp {unconstrained endpoints} $messages]} {
        error "constraints: unconstrained endpoints in $::env(DATR_SDC)"
    }
}

proc load_stage {odb {corners {}}} {
    global out
    read_db $out/$odb
    read_libraries $corners
    read_constraints
    source $::platform(rc)
}

# Print setup slack per clock, utilisation and cell counts
proc report_stage {stage} {
    foreach name [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay}}] {
        set paths [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts [format "%s: %-10s WNS %s ps, TNS %.1f ps, %d failing endpoints" $stage $name $wns $tns [llength $paths]]
    }

    set block [ord::get_db_block]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set taps 0
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match *WELLTAP* [$master getType]] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            incr taps
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
    puts [format "%s: %d standard cells (taps, fill and decap aside: %d), cells %.1f um2, macros %.1f um2, utilisation %.1f%%" \
        $stage $cells $taps $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts [format "%s: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $stage [dict get $flavours L] [dict get $flavours R] \
        [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]
}

# Find the domain whose root net clocks a net, through clock gates and buffers
proc clock_domain {net root_domain} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[dict exists $root_domain $net]} {
            return [dict get $root_domain $net]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
