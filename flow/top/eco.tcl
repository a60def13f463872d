# dir_top ECO on the routed database: the last slew, clock slew and hold misses
#
# Detailed routing leaves wires that the global-route estimate did not foresee. This
# stage times the routed top at SS, TT and FF on OpenROAD's extraction of its start DEF
# (ECO_SPEF, written by flow/top/extract.tcl), mends what misses,
# and routes only the nets that the edits touched:
#   * slew and capacitance: repair_design;
#   * registers' clock pins over 55 ps at TT (sign-off's limit is 60): the leaf buffer
#     that drives them is swapped for the next larger one, and pins that still miss
#     behind the largest move to a new buffer beside them;
#   * setup and hold: repair_timing with small margins.
# It runs once a mode: first on the functional constraints from the routed database,
# then on the shift constraints from that result. The shift constraints count port
# delays from the mean clock arrival of the registers in shift mode, which the clock
# gates opened by test_mode move, so top inputs that met hold in func missed it by 2 ps
# at FF in shift on the first routed top of the 1.6:1 floorplan.
# Cells that the edits did not touch are locked during legalization, so that only new
# and resized cells move. The summary before and after goes to reports/STAGE.txt.

set results $::env(RESULTS_DIR)
set stage $::env(ECO_STAGE)
read_db $results/$::env(ECO_START).odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $results/reports
set block [ord::get_db_block]

if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set clock_pin_limit 55
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/${name}.spef
  read_parasitics $::results/${name}.spef
}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Register clock pins over the limit at TT, from the slew report
proc clock_pin_misses {file} {
  set_max_transition $::clock_pin_limit -clock_path [all_clocks]
  report_check_types -max_slew -corner TT -violators > $file
  # back to the library's limits for everything else
  set_max_transition 1000 -clock_path [all_clocks]
  set misses {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)/(CLK|clk)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> inst pin slew]} {
      set cell [get_cells $inst]
      if {[string match {*DF*} [get_property $cell ref_name]]} {
        lappend misses [list $inst/$pin $slew]
      }
    }
  }
  close $channel
  return $misses
}

proc summary {step file} {
  set channel [open $file a]
  foreach corner $::corners {
    puts $channel [format "%s: corner %s setup %.1f ps, hold %.1f ps" $step $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts $channel [format "%s: %d slew, %d capacitance misses" $step \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $channel [format "%s: %d register clock pins over %d ps at TT" $step \
    [llength [clock_pin_misses $::reports/${::stage}_clock_pins_$step.rpt]] $::clock_pin_limit]
  close $channel
  report_check_types -max_slew -max_capacitance -violators > $::reports/${::stage}_electrical_$step.rpt
}

# The edits are judged on OpenROAD's extraction of the start DEF (flow/top/extract.tcl),
# which agrees with the sign-off's; this tool's own extraction read a long net's far-end
# slew 46 ps faster. The SPEF is named by ECO_SPEF.
set summary_file $reports/$stage.txt
file delete $summary_file
if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
  error "eco: no extraction of $::env(ECO_START) in ECO_SPEF"
}
read_parasitics $::env(ECO_SPEF)
summary before $summary_file

# Cells as routed: master and location
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Edits
remove_fillers
global_route -start_incremental

# Two percent of each slew limit is kept in hand, for the wires that the edits reroute
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 2
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A leaf buffer steps up one size a round, while its pins still miss
set resized 0
for {set round 0} {$round < 4} {incr round} {
  set drivers [dict create]
  foreach miss [clock_pin_misses $reports/${stage}_clock_pins_round$round.rpt] {
    set pin [lindex $miss 0]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin
  }
  set stepped 0
  dict for {name pin} $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set index [lsearch $clock_sizes $master]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} continue
    set larger [lindex $clock_sizes [expr {$index + 1}]]
    replace_cell $inst $larger
    incr stepped
    puts "eco: $name $master -> $larger for $pin"
  }
  incr resized $stepped
  if {$stepped == 0} break
}

# Register pins that still miss behind a leaf buffer of the largest size sit at the end
# of a long leaf wire: they move to a new buffer beside them, which the leaf drives. The
# buffer and its net take different names, since a netlist cannot give both one name.
set split_leaves 0
set groups [dict create]
foreach miss [clock_pin_misses $reports/${stage}_clock_pins_split.rpt] {
  set pin [lindex $miss 0]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {[get_property [get_cells -of_objects $driver] ref_name] ne [lindex $clock_sizes end]} continue
  dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
dict for {leaf_name pins} $groups {
  set leaf [$block findNet $leaf_name]
  set terms {}
  set xs 0
  set ys 0
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set term [[$block findInst $inst_name] findITerm $term_name]
    lassign [[$term getInst] getLocation] x y
    incr xs $x
    incr ys $y
    lappend terms $term
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_sizes 2]] clkbuf_split_$split_leaves]
  $buffer setLocation [expr {$xs / [llength $terms]}] [expr {$ys / [llength $terms]}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clknet_split_$split_leaves]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $branch
  foreach term $terms {
    $term disconnect
    $term connect $branch
  }
  incr split_leaves
  puts "eco: [llength $terms] pins of $leaf_name moved to [$buffer getName]"
}

repair_timing -setup -setup_margin 0

# Flat timing counts the ports from the mean clock arrival over the registers of both
# levels, which in shift mode lies about 12 ps before the top's own, so top inputs that
# met hold here missed it by 2 ps at FF there. The shift pass holds the core domain's
# inputs to 15 ps more hold than the constraints ask.
if {$stage eq "6_1_eco_shift"} {
  set_input_delay {*}$::core -min -15 $::core_inputs
  set_input_delay {*}$::core -min -15 [get_ports $::core_scan_in]
}
repair_timing -hold -hold_margin 3

# Legalize new and resized cells only
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# Nets of new, resized and moved cells lose their wires and are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  set changed [expr {![dict exists $before $name]}]
  if {!$changed} {
    lassign [dict get $before $name] master location
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$changed} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $touched] new or resized cells ($resized steps of clock buffers, $split_leaves leaves split), [dict size $nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 1200 -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
check_power_grid -net VDD -error_file $reports/${stage}_grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/${stage}_grid_vss.rpt

# The database and DEF are written before extraction, which drops the router's patches
write_db $results/$stage.odb
write_def $results/$stage.def
if {[info exists ::env(ECO_FINAL)]} {
  file mkdir $results/final
  write_db $results/final/dir_top.odb
  write_def $results/final/dir_top.def
  write_verilog $results/final/dir_top.v
}

# The summary after the edits is on this tool's extraction, for a first look; the next
# stage and the sign-off extract the DEF again
extract ${stage}_after
summary after $summary_file

if {[file size $reports/${stage}_drc.rpt] > 0} {
  error "eco: the router left markers, see $reports/${stage}_drc.rpt"
}
