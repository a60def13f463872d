# Placement of the 1 GHz bank: the 800 MHz bank's, then a buffer again on every input port
# that lost its own
#
# At 1 GHz the timing-driven placement took the buffer off fill_data[63], so that the
# port met two flops directly. Each such port gets a new buffer at its pin, and the
# placement is legalized again.

source [file join [file dirname [info script]] .. bank place.tcl]

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "core_clk"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$restored"]
    set inner [odb::dbNet_create $block "port_buffer_net_$restored"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "place: buffer port_buffer_$restored put back on input [$bterm getName]"
    incr restored
}
puts "place: $restored input ports had lost their buffer"

if {$restored} {
    detailed_placement
    check_placement
    write_db $::env(RESULTS_DIR)/3_place.odb
    write_def $::env(RESULTS_DIR)/3_place.def
}
