# Bank floorplan: outline, macros, taps, scan flops, grid and pins

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(SYNTH_DIR)/dir_bank.v
link_design dir_bank
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core holds the cells and the macros at 54%, with every flop counted at the size of
# the scan twin that the swap below puts in. Its shape sets the die's: the die is a 10 um
# west strip, two banks, the 8 um channel and the 44 um east strip wide, and two banks and
# the channel high, so 62 + 2w = r (2h + 8), with w h the bank's area and r = 1.6.
# Height snaps to 2.16 um (an even number of rows) and width up to 0.432 um, so that
# tracks, sites and rows repeat the same way in every copy of the bank.
set utilization 0.54
set die_ratio 1.6
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
        set master [[ord::get_db] findMaster SDFH$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {4 * $die_ratio - 31}]
set exact_height [expr {(sqrt($linear * $linear + 4 * $die_ratio * $core_area) - $linear) / (2 * $die_ratio)}]
set height [expr {2.16 * round($exact_height / 2.16)}]
set width [expr {0.432 * ceil($core_area / $height / 0.432)}]
puts [format "bank outline %.3f x %.3f um: cells %.1f um2 with scan flops, macros %.1f um2, %.1f%%" \
          $width $height $cell_area $macro_area \
          [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros by master
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set tag_macros [macros_of fakeram7_64x28]
set data_macros [macros_of fakeram_256x64]
if {[llength $tag_macros] != 4 || [llength $data_macros] != 8} {
    error "expected 4 tag and 8 data macros, found [llength $tag_macros] and [llength $data_macros]"
}

# Data macros
# One row of eight along the north edge, so that the logic below spans the whole width
# and every M2 and M4 track of its height can carry the west-to-east traffic. With two
# rows, the band between them was the only way across and lacked about 13,000 tracks
# at this outline. The macros stand in back-to-back pairs (MY west, R0 east) that share
# one pin channel; pair p holds macros p and p + 4, which take the same 64 bits of both
# fill beats. The east macro of each pair stands 10 um lower, so that the channel opens
# westwards under the west macro as well as at its mouth: with the pair level, the
# 278 pin wires of a 6 um channel all had to leave through the mouth and global routing
# lacked 3,100 tracks there.
set data_width 16.72
set data_height 42.0
set channel [expr {($width - 8 * $data_width) / 4.0}]
set stagger 10.0
set pair_width [expr {2 * $data_width + $channel}]
set row_y [expr {$height - $data_height}]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$pair * $pair_width}]
    lappend channels [expr {$x + $data_width}]
    place_macro -macro_name [lindex $data_macros $pair] -location [list $x $row_y] -orientation MY
    place_macro -macro_name [lindex $data_macros [expr {$pair + 4}]] \
        -location [list [expr {$x + $data_width + $channel}] [expr {$row_y - $stagger}]] -orientation R0
}

# Tag macros
# A column near the west edge, centred on the logic below the macro row, mirrored so that
# the pins face east to the input registers, the tag compare, the miss table and victim
# choice. The gap to the west edge lets tracker wires pass the column.
set tag_width 14.63
set tag_height 6.0
set tag_west 6.0
# The macros stand two rows apart: rd_out[0] lies 48 nm above a macro's lower edge, and
# its wire broke the spacing to the obstruction of an abutting macro below.
set tag_pitch [expr {$tag_height + 0.54}]
set logic_top [expr {$row_y - $stagger}]
set tag_south [expr {($logic_top - 4 * $tag_pitch + 0.54) / 2.0}]
foreach name $tag_macros index {0 1 2 3} {
    place_macro -macro_name $name -location [list $tag_west [expr {$tag_south + $index * $tag_pitch}]] \
        -orientation MY
}

# Keep-outs
# Rows stop short of every macro, which keeps cells off its pins and its edges.
set halo_x 1.5
set halo_y 1.0

# Pin channels
# Soft blockages keep global placement out of the channels, so that the pin wires and the
# hold buffers that detailed placement puts there have room.
foreach x $channels {
    set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($logic_top * $dbu)}] \
                      [expr {round(($x + $channel) * $dbu)}] [expr {round($height * $dbu)}]]
    $blockage setSoft
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Scan flops, then the grid
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

# Pins
# Each side is filled in bus order, so that the top's wiring meets every bank alike. Pins
# on the west and east edges are on M4 and stay below the macro row, those on the south
# edge on M5.
proc place_side {side names first last layer} {
    set count [llength $names]
    set step [expr {($last - $first) / max(1, $count)}]
    set position [expr {$first + $step / 2.0}]
    set width $::width
    foreach name $names {
        switch $side {
            west  { set location [list 0 $position] }
            east  { set location [list $width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc bus {name high {low 0}} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# tracker side, requests to the north of the tag column's centre and responses to the south
set pin_top [expr {$logic_top - 1}]
place_side west [concat req_valid [bus req_data 61] req_credit] [expr {$pin_top / 2 + 2}] $pin_top M4
place_side west [concat rsp_valid [bus rsp_data 42] rsp_credit] 0 [expr {$pin_top / 2 - 2}] M4

# line-buffer side: fill and victim bits interleaved over the middle of the edge, with the
# fill and fetch controls to the north and the victim's to the south
set data_bits {}
for {set bit 255} {$bit >= 0} {incr bit -1} {
    lappend data_bits "fill_data\[$bit\]" "victim_data\[$bit\]"
}
set fill_controls [concat fill_valid fill_beat [bus fill_entry 3] fill_credit fill_done fetch_valid [bus fetch_data 29]]
set victim_controls [concat victim_valid victim_beat [bus victim_line 25] victim_credit]
place_side east $victim_controls 0 [expr {0.1 * $pin_top}] M4
place_side east $data_bits [expr {0.1 * $pin_top}] [expr {0.9 * $pin_top}] M4
place_side east $fill_controls [expr {0.9 * $pin_top}] $pin_top M4

# south edge: clock, reset and wake in the middle, where all four banks meet the centre
# channel alike; a scan chain's ports at each eighth
place_side south {tag_inject[1] tag_inject[0] scan_en core_rst_n core_clk wake test_mode} \
    [expr {$width / 2 - 6}] [expr {$width / 2 + 6}] M5
for {set chain 0} {$chain < 8} {incr chain} {
    set centre [expr {($chain + 0.5) * $width / 8}]
    if {abs($centre - $width / 2) < 8} {
        set centre [expr {$centre + ($centre < $width / 2 ? -8 : 8)}]
    }
    place_side south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$centre - 1}] [expr {$centre + 1}] M5
}

# Database
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
