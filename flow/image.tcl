# Layout picture boxes

read_db $::env(DATR_ODB)
set block [ord::get_db_block]
set file [open $::env(DATR_BOXES) w]

# Write the die, then macros, cells and pins as boxes in database units
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : [string match TAPCELL* [[$inst getMaster] getName]] ? "tap" : "cell"}]
    puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $file
