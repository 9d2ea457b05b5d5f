# DATR cell mix and utilisation report

source [file dirname [info script]]/../flow/settings.tcl
set script_dir [file dirname [file normalize [info script]]]

# the specification's limits, in percent
set hold_limit 10.0
set slvt_limit 25.0

proc fail {message} {
    puts "cell_report: FAIL $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set odb_file [setting DATR_ODB ""]
set floorplan_file [setting DATR_FLOORPLAN_ODB [file dirname $odb_file]/2_floorplan.odb]
foreach file [list $odb_file $floorplan_file] {
    if {$file eq "" || ![file exists $file]} {
        fail "database: '$file' is missing"
    }
}
puts "cell_report: $odb_file, floorplan $floorplan_file"
set failures 0

proc result {item ok detail} {
    global failures
    puts [format "cell_report: %-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

# Count the standard cells, with taps, fill and decap set aside
read_db $odb_file
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells 0
set cell_area 0.0
set aside 0
set hold_cells 0
set hold_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr aside
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        fail "$name has no threshold flavour in its name"
    }
    dict incr flavours $flavour
    if {[string match hold* [$inst getName]] || [regexp {^(HB|DLY)} $name]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
if {!$cells} {
    fail "$odb_file holds no standard cell"
}
puts [format "cell_report: %d standard cells, %.1f um2, with %d taps, fillers and decaps left out" $cells $cell_area $aside]

# Hold buffers and delay cells against standard-cell area
set share [expr {100.0 * $hold_area / $cell_area}]
result hold_area [expr {$share <= $hold_limit}] \
    [format "%d hold cells, %.1f um2, %.2f%% of standard-cell area, limit %.0f%%" $hold_cells $hold_area $share $hold_limit]

# SLVT cells against all standard cells
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
result slvt [expr {$share <= $slvt_limit}] \
    [format "%d SLVT of %d cells, %.2f%%, limit %.0f%% (LVT %d, RVT %d)" [dict get $flavours SL] $cells $share $slvt_limit \
    [dict get $flavours L] [dict get $flavours R]]

# Take the utilisation at floorplan from the floorplan check, which already
# judges synthesized cell area plus macros over the core against 53% +-1.
set command [list openroad -exit -no_init -threads 1 $script_dir/check_floorplan.tcl]
set status [catch {exec env DATR_ODB=$floorplan_file {*}$command 2>@1} output]
set found [regexp -line {^check_floorplan: (PASS|FAIL) utilisation +(.*)$} $output -> verdict detail]
if {!$found} {
    puts $output
    fail "the floorplan check gave no utilisation line"
}
result utilisation [expr {$verdict eq "PASS"}] "$detail, from check_floorplan on [file tail $floorplan_file]"

if {$failures} {
    puts "cell_report: FAIL, $failures items"
    exit 1
}
puts "cell_report: PASS"
