# Last setup stage of the routed 1 GHz top: spare hold buffers out, then setup repair
#
# Hold is repaired after the clock tree, at global route and in both ECO passes, each time
# on the clock tree of that moment. The ECO's larger leaf buffers then bring the clock of
# some registers earlier, so buffers put in before can stand on paths that meet hold at FF
# with tens of ps to spare and miss setup at SS. On the first routed 1 GHz top the memory
# channel's read data (650 ps outside) missed setup by up to 72 ps behind nine of them,
# with 57 ps of hold left at FF.
#
# Each round times the top on the extraction of its start, and on each path under
# setup_keep ps at SS takes out, one at a time, the hold buffer whose removal leaves the
# most hold at FF, as long as hold_keep ps remain there. hold_keep is more than the ECO's
# shift pass asks (3 ps, and 15 more on the core domain's inputs). A net that takes over
# a buffer's loads has no parasitics until it is routed again, so setup_keep stands for its
# wire. Setup is then repaired with the same margin, hold with the ECO's, new and resized
# cells are legalized, and only their nets and the merged ones are routed again. The ECO's
# own repair, with no margin, met setup before its legalization and routing and missed by
# 10 ps after them. Rounds go on while they remove or change cells, three at most.

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/$::env(ECO_START).odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set hold_keep 20.0
set setup_keep 10.0
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set summary [open $reports/6_2_trim.txt w]

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc note {text} {
  puts $::summary $text
  puts "trim: $text"
}

proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
}

# Hold buffers on a path
proc hold_buffers_on {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name] || ![string match BUF* [get_property $cell ref_name]]} continue
    lappend found $name
  }
  return $found
}

# Hold left at FF on the worst hold path through a buffer once the buffer is gone
proc spare_hold {name} {
  set path [worst_path -path_delay min -corner FF -through [get_pins $name/Y]]
  if {$path eq ""} { return -1e9 }
  set arrivals [dict create]
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} { return -1e9 }
  set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
  return [expr {[get_property $path slack] - $delay}]
}

proc trim_round {round} {
  set block $::block
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental

  # Spare hold buffers
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner SS -slack_max $::setup_keep -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set nets [dict create]
  set removed 0
  foreach endpoint $endpoints {
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} { set target [get_ports $endpoint] }
    while {1} {
      set path [worst_path -path_delay max -corner SS -to $target]
      if {[get_property $path slack] >= $::setup_keep} break
      set best ""
      set best_spare $::hold_keep
      foreach name [hold_buffers_on $path] {
        set spare [spare_hold $name]
        if {$spare >= $best_spare} {
          set best $name
          set best_spare $spare
        }
      }
      if {$best eq ""} break
      dict set nets [[[[$block findInst $best] findITerm A] getNet] getName] 1
      set count [llength [$block getInsts]]
      remove_buffers [get_cells $best]
      if {[llength [$block getInsts]] != $count - 1} {
        error "trim: removing $best changed [expr {$count - [llength [$block getInsts]]}] instances"
      }
      incr removed
    }
  }

  # Setup with the same margin, then hold as the ECO mends it
  repair_timing -setup -setup_margin $::setup_keep
  repair_timing -hold -hold_margin 3

  # Legalize new and resized cells only
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement

  # Nets of new, resized and moved cells, and the merged ones, are routed again
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] 1
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/6_2_trim_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 1200 -verbose 1
  if {[file size $::reports/6_2_trim_drc.rpt] > 0} {
    error "trim: the router left markers in round $round, see $::reports/6_2_trim_drc.rpt"
  }
  filler_placement $::fillers
  check_placement
  global_connect

  # Extraction reaches the timer only by way of a SPEF file
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/6_2_trim.spef
  read_parasitics $::results/6_2_trim.spef
  note [format "round %d: %d endpoints under %.0f ps, %d hold buffers removed, %d cells new or resized, %d nets routed again; setup at SS %.1f ps, hold at FF %.1f ps" \
    $round [llength $endpoints] $::setup_keep $removed $changed [dict size $nets] \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
  return [expr {$removed + $changed}]
}

read_parasitics $::env(ECO_SPEF)
note [format "start, on OpenROAD's extraction: setup at SS %.1f ps, hold at FF %.1f ps" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -max -corner SS] >= $setup_keep / 2 && [worst_slack -min -corner FF] >= 0} break
  if {[trim_round $round] == 0} break
}
close $summary

check_power_grid -net VDD -error_file $reports/6_2_trim_grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/6_2_trim_grid_vss.rpt
write_db $results/6_2_trim.odb
write_def $results/6_2_trim.def
file mkdir $results/final
write_db $results/final/dir_top.odb
write_def $results/final/dir_top.def
write_verilog $results/final/dir_top.v
