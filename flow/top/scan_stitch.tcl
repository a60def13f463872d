# Scan chains of the top's own flops, stitched by location after a first placement

set results $::env(RESULTS_DIR)
read_db $results/2_3_pdn.odb
source [file join [file dirname [info script]] slow_corner.tcl]
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# First placement
# Wire length alone is enough to order the chains, and the placement stage goes on from here.
global_placement -density 0.6

# Chains
# The banks' chains take the low scan bits, eight a bank. The top's core_clk flops take
# the bits above them but the last, and its ring_clk flops the last. Chains never mix
# the domains. Synchronizer stages are plain flops and stay out.
proc bus_width {names pattern} { llength [lsearch -all -glob $names $pattern] }
set banks [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dir_bank"} continue
  $inst getName
}]]
set bank_chains [bus_width [lmap mterm [[[ord::get_db] findMaster dir_bank] getMTerms] { $mterm getName }] {scan_in\[*}]
set scan_bits [bus_width [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]
set first_core_bit [expr {[llength $banks] * $bank_chains}]
set ring_bit [expr {$scan_bits - 1}]
set core_chains [expr {$ring_bit - $first_core_bit}]
set chain_limit 1200

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Orders flops along columns 20 um wide, up one column and down the next, so that a
# chain covers one compact part of the strips and channels.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / 20000}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Hands a scan output port from its tie cell to the last flop of its chain.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc stitch {flops bit} {
  set previous [port_net "scan_in\[$bit\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_port "scan_out\[$bit\]" $previous
  move_pin "scan_in\[$bit\]" [lindex [[lindex $flops 0] getLocation] 0]
  move_pin "scan_out\[$bit\]" [lindex [[lindex $flops end] getLocation] 0]
}

# The top's scan ports were placed before their chains existed. Each moves to the free
# M5 track of the south edge nearest to x, where no bank covers M5, clear of the other
# pins (unless over_pins is set) and of the supply straps there.
proc move_pin {name x {over_pins 0}} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name || $over_pins} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == 0 && [[$box getTechLayer] getName] eq "M5"} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box yMin] > 1000 || [[$box getTechLayer] getName] ne "M5"} continue
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set nearest [expr {round(double($x - $origin) / $step)}]
  for {set offset 0} {$offset < 20000} {incr offset} {
    foreach index [list [expr {$nearest + $offset}] [expr {$nearest - $offset}]] {
      set candidate [expr {$origin + $index * $step}]
      set open 0
      foreach span [open_spans] {
        lassign $span low high
        if {$candidate > $low + 4 * $step && $candidate < $high - 4 * $step} { set open 1 }
      }
      if {!$open} continue
      set clear 1
      foreach interval $taken {
        lassign $interval low high
        if {$candidate > $low - 2 * $step && $candidate < $high + 2 * $step} { set clear 0 }
      }
      if {!$clear} continue
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.084} \
        -location [list [ord::dbu_to_microns $candidate] 0.042]
      return
    }
  }
  error "scan_stitch: no free place on the south edge for $name"
}

proc open_spans {} {
  set block [ord::get_db_block]
  set covered [lsort -integer -index 0 [lmap name {u_bank2 u_bank3} {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box xMax]
  }]]
  set spans {}
  set start 0
  foreach interval $covered {
    lappend spans [list $start [lindex $interval 0]]
    set start [lindex $interval 1]
  }
  lappend spans [list $start [[$block getDieArea] xMax]]
}

set core_flops [serpentine [scan_flops core_clk]]
set ring_flops [serpentine [scan_flops ring_clk]]
set shared [llength [lmap inst $ring_flops { if {$inst ni $core_flops} continue; set inst }]]
if {$shared} { error "scan_stitch: $shared flops are clocked by both core_clk and ring_clk" }

set core_count [llength $core_flops]
set chain_length [expr {($core_count + $core_chains - 1) / $core_chains}]

if {$chain_length > $chain_limit || [llength $ring_flops] > $chain_limit} {
  error "scan_stitch: $core_count core flops in $core_chains chains and [llength $ring_flops] ring flops exceed $chain_limit a chain"
}

set report [open $results/scan_chains.txt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  stitch $members [expr {$first_core_bit + $chain}]
  puts $report "scan_in\[[expr {$first_core_bit + $chain}]\] core_clk [llength $members]"
}
stitch $ring_flops $ring_bit
puts $report "scan_in\[$ring_bit\] ring_clk [llength $ring_flops]"
close $report
puts "scan_stitch: $core_count core flops in $core_chains chains of at most $chain_length, [llength $ring_flops] ring flops"

# South-edge pins on the supply straps
# The floorplan places the pins before the power grid exists, and some of the south
# edge's M5 pins landed on or beside an M5 strap (shorts and end-of-line spacing at
# detailed route). Each such pin moves to the nearest clear track.
proc strap_spans {} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box yMin] > 1000 || [[$box getTechLayer] getName] ne "M5"} continue
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set straps [strap_spans]

# The clock pin goes first and keeps to the mouth of the vertical channel: it takes the
# nearest track there that is clear of the straps, and the pins that then crowd it move
# like the rest.
proc pin_box {name} {
  lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0
}
set clock_box [pin_box core_clk]
move_pin core_clk [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}] 1
set clock_box [pin_box core_clk]
lappend straps [list [$clock_box xMin] [$clock_box xMax]]

set crowded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "core_clk" || [$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != 0 || [[$box getTechLayer] getName] ne "M5"} continue
      foreach span $straps {
        lassign $span low high
        if {[$box xMax] > $low - 2 * $step && [$box xMin] < $high + 2 * $step} {
          lappend crowded [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
          break
        }
      }
    }
  }
}
foreach entry $crowded {
  move_pin {*}$entry
}
set moved [llength $crowded]
puts "scan_stitch: core_clk at [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] um;\
  $moved south-edge pins moved off the supply straps and the clock pin"

# Bank chains
# Each bank's chains run on consecutive bits from its number times its chain count. Any
# that the netlist leaves open are joined here.
foreach name $banks {
  set inst [$block findInst $name]
  set bank [string range $name end end]
  for {set bit 0} {$bit < $bank_chains} {incr bit} {
    set port_bit [expr {$bank * $bank_chains + $bit}]
    set input [$inst findITerm "scan_in\[$bit\]"]
    if {[$input getNet] ne [port_net "scan_in\[$port_bit\]"]} {
      $input disconnect
      $input connect [port_net "scan_in\[$port_bit\]"]
    }
    set output [$inst findITerm "scan_out\[$bit\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
      $output connect $net
    }
    if {[[$block findBTerm "scan_out\[$port_bit\]"] getNet] ne $net} {
      drive_port "scan_out\[$port_bit\]" $net
    }
  }
}

write_db $results/3_1_scan_stitch.odb
write_def $results/3_1_scan_stitch.def
