# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan(enable_port)] getNet]
set tie_master [$db findMaster $platform(tie_low)]
set swapped 0
set ties [dict create]
set members [dict create]

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![string match $scan(plain) $plain]} continue

    # Keep the drive strength and the threshold flavour of the plain flop.
    regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $plain -> drive flavour
    set master [$db findMaster [regsub {x1_ASAP7_75t_\w+$} $scan(flop) "x${drive}_ASAP7_75t_$flavour"]]
    if {$master eq "NULL"} {
        error "scan_swap: no scan flop for $plain"
    }

    # Tie SI low with one tie cell for each group of flops on a clock net, so
    # that a bank shares a short tie net until the chains are stitched.
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    dict incr members [$clock getName]
    set group "[$clock getName] [expr {([dict get $members [$clock getName]] - 1) / $scan(tie_fanout)}]"
    if {![dict exists $ties $group]} {
        set index [dict size $ties]
        set tie_net [odb::dbNet_create $block scan_tie_$index]
        set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
        [$tie findITerm L] connect $tie_net
        dict set ties $group $tie_net
    }

    # Replace the flop under its own name.
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SE] connect $enable
    [$scan_flop findITerm SI] connect [dict get $ties $group]
    incr swapped
}

# Keep repair off the tie nets, which the stitch step replaces.
dict for {group tie_net} $ties {
    $tie_net setDoNotTouch 1
}

puts "scan_swap: $swapped flops swapped, [dict size $ties] tie cells on SI"
