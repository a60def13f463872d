# dir_top floorplan: outline from the bank abstract, banks, line buffer, pins, taps

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(BANK_LEF)

read_verilog $::env(NETLIST)
link_design dir_top
source [file join [file dirname [info script]] slow_corner.tcl]
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Bank view against the netlist
# The reader only warns where the abstract's pins differ from the bank's ports in the
# netlist and leaves those connections out, so an open signal pin on a bank stops here.
set open_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dir_bank"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $open_pins]} {
  error "floorplan: [llength $open_pins] bank pins have no net, the bank view does not match the netlist: [lrange $open_pins 0 9]"
}

# Outline
# Two rows of two banks, a west strip for the tracker logic and the ring node, and an
# east strip for the line buffer and the memory channel.
set bank_master [$db findMaster dir_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set line_master [$db findMaster fakeram7_64x256]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]

set site_width 0.054
set row_height 0.270
# Bank corners on a grid of whole sites and whole M5 pitches (0.048), so that every
# bank pin meets a track of the top.
set column_step 0.432
set west_strip [snap_up 10.0 $column_step]
set channel [snap_up 8.0 $column_step]
# The east strip holds the two macros (33.25 um wide) and an 18.75 um channel with the
# line buffer's capture registers between them and the banks' fill and victim pins. The
# banks' east pins stand only beside their logic, which lies along the centre line, so
# all four banks' buses meet the strip in its middle 130 um. With a 10.75 um channel
# global routing lacked about 2,600 tracks there.
set east_strip 52.0

set east_column [expr {$west_strip + $bank_width + $channel}]
set die_width [snap_up [expr {$east_column + $bank_width + $east_strip}] $site_width]
set die_height [snap_up [expr {2 * $bank_height + 8.0}] $row_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Moves a placed macro by less than a pitch, inwards, so that its pins on the layer
# meet the top's tracks. Both the mirror and the outline can put them off.
proc align_pins {inst layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set layers [lmap shape [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] { [$shape getTechLayer] getName }]
    if {$layer ni $layers} continue
    set box [$iterm getBBox]
    set centre [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    set error [expr {($centre / 2 - $origin) % $step}]
    lassign [$inst getLocation] x y
    set bbox [$inst getBBox]
    set die [$block getDieArea]
    if {$axis eq "x"} {
      set x [expr {[$bbox xMax] + $step - $error > [$die xMax] ? $x - $error : $x + ($error ? $step - $error : 0)}]
    } else {
      set y [expr {[$bbox yMax] + $step - $error > [$die yMax] ? $y - $error : $y + ($error ? $step - $error : 0)}]
    }
    $inst setLocation $x $y
    return
  }
}

proc place_on_track {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  align_pins $inst M5 x
  align_pins $inst M4 y
  $inst setPlacementStatus FIRM
}

# Banks
# North banks stand upright, south banks mirrored about x, so that every bank has its
# clock, reset and wake pins on the edge facing the horizontal centre channel.
set north_y [expr {$die_height - $bank_height}]
place_on_track u_bank0 $west_strip $north_y R0
place_on_track u_bank1 $east_column $north_y R0
place_on_track u_bank2 $west_strip 0 MX
place_on_track u_bank3 $east_column 0 MX

# Line buffer
# The macros stand in the north-east and south-east corners, flush with the east edge,
# pins facing west. There they face the banks' macro rows, which have no pins, and leave
# the middle of the strip, where the banks' fill and victim pins stand, to the capture
# registers and the wires. Stacked on the centre line they faced those pins, and their
# 1,046 pins and the banks' 2,320 crowded the same 47 um of height.
set line_instances [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  $inst getName
}]]
set line_x [expr {floor(($die_width - $line_width) / $site_width + 1e-6) * $site_width}]
set centre_y [expr {$die_height / 2}]
place_on_track [lindex $line_instances 0] $line_x [expr {$die_height - $line_height}] R0
place_on_track [lindex $line_instances 1] $line_x 0 R0

# Keep-outs and taps
# Rows stop 1.08 um short of the sides of banks and macros and two rows short of their
# ends, which leaves the banks' edge pins reachable on M4 from the channels. The line
# buffer's 523 pins sit on every M4 track of its west edge, so cells keep 4 um away
# on that side, up to the end caps of the cut rows.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x 1.08 -halo_width_y 0.54

proc row_end_before {x_max y_min y_max} {
  set end 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] > $x_max} continue
    set end [expr {max($end, [$box xMax])}]
  }
  return $end
}

set end_cap [$tap_master getWidth]
foreach name $line_instances {
  set box [[$block findInst $name] getBBox]
  set row_end [row_end_before [$box xMin] [$box yMin] [$box yMax]]
  create_blockage -region [list [expr {[microns [$box xMin]] - 4.0}] [microns [$box yMin]] \
    [microns [expr {$row_end - $end_cap}]] [microns [$box yMax]]]
}

# A column of taps can fall into that keep-out, depending on the die's width. Those taps
# go, since the end caps a few microns away serve the same rows.
set removed 0
foreach blockage [$block getBlockages] {
  set keep_out [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$keep_out xMin] || [$box xMin] >= [$keep_out xMax] ||
        [$box yMax] <= [$keep_out yMin] || [$box yMin] >= [$keep_out yMax]} continue
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "floorplan: $removed taps removed from the keep-out before the line buffer"

# Centre channel
# The channel carries the clock and reset trunk and the banks' south pins. A soft
# blockage keeps global placement from filling it with the line buffer's capture
# registers, whose wires then ran along it and overflowed it.
set dbu [$block getDbUnitsPerMicron]
set blockage [odb::dbBlockage_create $block [expr {round($west_strip * $dbu)}] \
  [expr {round($bank_height * $dbu)}] [expr {round(($east_column + $bank_width) * $dbu)}] \
  [expr {round(($die_height - $bank_height) * $dbu)}]]
$blockage setSoft

# Pins
# Tracker on the west edge, memory on the east, ring, scan, test and resets on the south.
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
proc ports_like {ports pattern} { lsearch -all -inline -glob $ports $pattern }

# Memory pins stand between the macros, read beats in the north half and commands and
# write beats in the south half.
set line_boxes [lmap name $line_instances { [$block findInst $name] getBBox }]
set line_free_low [microns [tcl::mathfunc::min {*}[lmap box $line_boxes { $box yMax }]]]
set line_free_high [microns [tcl::mathfunc::max {*}[lmap box $line_boxes { $box yMin }]]]
set_io_pin_constraint -pin_names [ports_like $ports mem_rd_*] -region right:$centre_y-$line_free_high
set_io_pin_constraint -pin_names [concat [ports_like $ports mem_wr_*] [ports_like $ports mem_cmd_*]] \
  -region right:$line_free_low-$centre_y

# Vertical pins can only stand where no bank covers M5.
set south_ports [concat [ports_like $ports ring_*] [ports_like $ports scan_*] \
  test_mode core_rst_n]
set_io_pin_constraint -pin_names [ports_like $ports trk_*] -region left:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
foreach name {u_bank2 u_bank3} {
  set box [[$block findInst $name] getBBox]
  lappend excluded -exclude bottom:[microns [$box xMin]]-[microns [$box xMax]]
}

# The clock enters at the mouth of the vertical channel and runs up it to the
# horizontal channel, which all four banks' clock pins face.
set channel_x [expr {($west_strip + $bank_width + $east_column) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $channel_x 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 {*}$excluded

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
