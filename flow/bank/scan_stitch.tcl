# Scan chains by location, after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set chain_limit 1200
set primary [lindex [expr {[info exists ::env(BANK_VT)] ? $::env(BANK_VT) : "L R SL"}] 0]

# Scan flops and their clock
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] is clocked by '$clocks', not by one clock"
    }
    lappend domains {*}$clocks
    set location [$inst getLocation]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
}
set domains [lsort -unique $domains]
if {[llength $domains] != 1} {
    error "scan flops in several clock domains ($domains): chains would mix them"
}
set count [llength $flops]
set per_chain [expr {($count + $chains - 1) / $chains}]
if {$per_chain > $chain_limit} {
    error "$count scan flops need chains of $per_chain, over $chain_limit"
}

# Order
# The flops are cut into eight strips of equal count from west to east. Each chain climbs
# the west half of its strip and comes back down the east half, so that it starts and ends
# near its pins on the south edge. SDFH has only QN, so every stage inverts.
set order {}
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend order [lmap flop [concat $up $down] {lindex $flop 0}]
}

# Port nets
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $term connect $net
    }
    return $net
}

# Stitch
# The scan outputs are tied low in the RTL: the tie is taken off, and a buffer isolates
# the last flop's output from the port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [output_net $block $inst QN]
    }

    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach term [$out_net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        $term disconnect
        set in_use 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set in_use 1 }
        }
        if {!$in_use} { odb::dbInst_destroy $driver }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [lindex $members end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [$last getName]"
}
