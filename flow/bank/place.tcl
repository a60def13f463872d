# Global and detailed placement, with the scan chains stitched in between

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# First placement, only to order the chains
set density 0.6
global_placement -density $density
source $::env(FLOW_DIR)/scan_stitch.tcl

# Placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -density $density
source $::env(FLOW_DIR)/../common/spares.tcl
place_spares spare 3 3 [lindex $thresholds 0]

# Spares for the late change to victim choice, beside the tag column, one cluster to
# each side of its middle
set tag_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} { lappend tag_boxes [$inst getBBox] }
}
set tag_east [tcl::mathfunc::max {*}[lmap box $tag_boxes { $box xMax }]]
set tag_low [tcl::mathfunc::min {*}[lmap box $tag_boxes { $box yMin }]]
set tag_high [tcl::mathfunc::max {*}[lmap box $tag_boxes { $box yMax }]]
set tag_middle [expr {($tag_low + $tag_high) / 2}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
spare_cluster spare_tag_0 [expr {$tag_east + 3 * $dbu}] [expr {$tag_middle - 6 * $dbu}] [lindex $thresholds 0]
spare_cluster spare_tag_1 [expr {$tag_east + 3 * $dbu}] [expr {$tag_middle + 6 * $dbu}] [lindex $thresholds 0]
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Input port buffers
# Timing-driven placement can take the buffer off an input port (fill_data[63] at both
# grades), so that the port meets two flops directly. Each such port gets a new buffer
# at its pin, and the placement is legalized again.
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
}

# Database
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
