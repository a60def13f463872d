# dir_top clock trees, then setup and hold repair at the slow and fast corners

set results $::env(RESULTS_DIR)
read_db $results/3_2_place.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# Line-buffer clock pins
# The tree builder would put the two SRAMs on a macro tree with the banks, clocked well
# ahead of the registers. Their clock pins come off the net before the tree is built
# and go onto the nearest leaf of the register tree under that net afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set term [$inst findITerm clk]
  set net [$term getNet]
  if {$net eq "NULL"} { error "cts: [$inst getName] has no clock" }
  lappend sram_clocks [list $inst [$net getName]]
  $term disconnect
}

# Trees
# core_clk comes in at the south mouth of the vertical channel, and the channels are
# the only room for its buffers, so the trunk follows the vertical channel to the centre,
# where the four bank clock pins meet. The banks are sinks with the insertion delay of
# their timing view (max_clock_tree_path), which the builder balances against the
# registers. ring_clk gets a tree of its own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -no_inverters

# Nets under a clock net that drive register clock pins
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_flop 0
    foreach term [$current getITerms] {
      set master_name [[[$term getInst] getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match BUF* $master_name] && $pin eq "A"} {
        set output [[$term getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[regexp {^(SDF|DFF)} $master_name] && $pin eq "CLK"} {
        set drives_flop 1
      }
    }
    if {$drives_flop} { lappend leaves $current }
  }
  return $leaves
}

foreach entry $sram_clocks {
  lassign $entry inst net_name
  set term [$inst findITerm clk]
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "cts: no leaf under $net_name for [$inst getName]" }
  $term connect $best
  puts [format "cts: %s clock on %s, driver %.1f um away" [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Scan chains by clock leaf
source [file join [file dirname [info script]] .. common scan_reorder.tcl]
reorder_scan_chains $reports/4_cts_scan_reorder.txt

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock balance at the banks
# A bank pin's arrival plus the bank's own latency from its timing view should meet the
# mean arrival at the top's registers. The report takes the late arrivals, which are
# the slow corner's.
# The bank's latency from its timing view, at the smallest clock slew of its table
proc bank_latency {corner} {
  set view [dict get $::bank_views $corner]
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\("\s*([-\d.]+)[,"]} \
        $text -> latency]} {
    error "cts: no max_clock_tree_path on core_clk in $view"
  }
  return $latency
}

proc report_clock_balance {file} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match {*DF*} [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set report [open $file w]
  puts $report "core_clk, late arrivals at the slow corner"
  puts $report [format "top registers: %d, clock arrival min %.1f mean %.1f max %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  set latency [bank_latency SS]
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set arrival [get_property [get_pins $bank/core_clk] arrival_max_rise]
    puts $report [format "%s: pin %.1f ps, inside %.1f ps, bank registers %.1f ps, against the mean %+.1f ps" \
      $bank $arrival $latency [expr {$arrival + $latency}] [expr {$arrival + $latency - $mean}]]
  }
  close $report
}

report_clock_balance $reports/4_cts_balance.txt

# Buffer trees of scan_en and test_mode
proc report_buffer_tree {port file} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set widest 0
  set sinks 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      incr loads
      set inst [$term getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set report [open $file a]
  puts $report "$port: $sinks loads behind $buffers buffers, largest fanout $widest"
  close $report
}

# Repair
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

repair_electrical
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $reports/4_cts_skew.rpt
file delete $reports/4_cts_buffer_trees.txt
foreach port {scan_en test_mode} {
  report_buffer_tree $port $reports/4_cts_buffer_trees.txt
}
foreach corner $corners {
  puts [format "cts: corner %s setup worst slack %.1f ps, hold worst slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns

write_db $results/4_cts.odb
write_def $results/4_cts.def
