# dir_top power grid: rails and M6/M7 straps in the top's area, M7 over the banks, M8/M9 mesh

set results $::env(RESULTS_DIR)
read_db $results/2_2_scan_swap.odb
source [file join [file dirname [info script]] slow_corner.tcl]

set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows on the north and south edges
# As in the bank, rows that touch the north or south edge are removed with their taps
# before any rail is drawn. Their outer rail is centred on the die's edge, so the rail,
# its via stacks to M5 and the M5 straps over them would stand 9 to 23 nm outside the die.
set die [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} continue
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
        [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr edge_rows
}
puts "pdn: $edge_rows rows on the north and south edges removed"

# Top's own area
# Rails on M1 and M2 follow the rows, which exist only outside the banks and macros,
# and climb to M5 straps. M6 and M7 straps carry the supply across the strips and
# channels to the mesh. All three are as sparse as the bank's own grid (5.4 um on M5,
# 10.8 um on M6 and M7), because the east strip is short of vertical tracks.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 0.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Mesh
# The bumps (16 um pads) stand in rows 50 um apart, VDD and VSS alternating every 25 um
# along a row, as the sign-off configuration's power sources give them. A same-net
# pitch of 10 um on M8 and M9 puts a strap of each net under every bump. The straps'
# offsets follow a 50 um lattice centred on the die.
proc first_bump {length} {
  set count [expr {int(($length - 24.0) / 50.0) + 1}]
  expr {($length - 50.0 * ($count - 1)) / 2}
}
set first_x [first_bump [ord::dbu_to_microns [$die xMax]]]
set first_y [first_bump [ord::dbu_to_microns [$die yMax]]]
puts "pdn: mesh lattice from ($first_x, $first_y) um"
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {fmod($first_y, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {fmod($first_x, $mesh_pitch)}]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# Over a bank the top keeps M6 free for the fill and victim buses. M7 straps lie on
# the bank's M5 supply straps and reach them through single via stacks every 5.4 um,
# which leave only small landings on M6. A plain M5-M7 connect would fill the whole
# overlap with cuts and wall off M6 along every strap.
proc strap_centres {master net layer} {
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  lsort -real -unique $centres
}

set bank_master [[ord::get_db] findMaster dir_bank]
set bank_power [strap_centres $bank_master VDD M5]
set bank_ground [strap_centres $bank_master VSS M5]
set bank_pitch [expr {round(1000 * ([lindex $bank_power 1] - [lindex $bank_power 0])) / 1000.0}]
set power_offset [lindex $bank_power 0]
set ground_offset [lindex $bank_ground 0]

# Where the bank pairs its power and ground straps closer than two of our straps can
# stand, every other pair carries a power strap and the pairs between a ground one. The
# bank's own grid joins the straps that we leave without a via stack.
set bank_strap_width 0.544
set strap_pitch $bank_pitch
if {abs($ground_offset - $power_offset) < $bank_strap_width + 0.2} {
  set strap_pitch [expr {2 * $bank_pitch}]
  set ground_offset [expr {$ground_offset + $bank_pitch}]
}
puts "pdn: bank M5 supply straps every $bank_pitch um; M7 straps every $strap_pitch um,\
  power from $power_offset um, ground from $ground_offset um"

define_pdn_grid -name bank -macro -cells dir_bank -voltage_domains CORE
add_pdn_stripe -grid bank -layer M7 -nets VDD -width $bank_strap_width -pitch $strap_pitch \
  -offset $power_offset
add_pdn_stripe -grid bank -layer M7 -nets VSS -width $bank_strap_width -pitch $strap_pitch \
  -offset $ground_offset
add_pdn_connect -grid bank -layers {M5 M7} -split_cuts {M6 5.4}
add_pdn_connect -grid bank -layers {M7 M8}

# Line buffer
# The macros' supply pins are M4 bars. M5 straps cross them and join the top's M6 straps.
define_pdn_grid -name line_buffer -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid line_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid line_buffer -layers {M4 M5}
add_pdn_connect -grid line_buffer -layers {M5 M6}

pdngen

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
