# dir_top global route, with repair on its parasitics and the M6 report

set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5

set reports $results/reports
file mkdir $reports

# Settings of the router's own, from the make include
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# Layers
# Signals stop at M7, also over the banks. M8 and M9 carry only the supply mesh. A
# quarter of each layer's tracks is held back for the detailed router, which could not
# clear guides made without that reserve (16,000 markers left after 12 minutes).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
global_route -guide_file $results/5_1_global_route.guide

# Repair on the routed estimate
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental

proc report_slack {step} {
  foreach corner $::corners {
    puts [format "route: %s, corner %s setup worst slack %.1f ps, hold worst slack %.1f ps" $step \
      $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

estimate_parasitics -global_routing
report_slack "after the first repair"

# Second round
# The rerouting at the end of the first round takes wires round the crowded mouths of
# the line-buffer macros. In the first routed run that left a 46 fF detour on a write
# data pin of the upper macro (setup -275 ps and slew 0.79 ns at sign-off) and the fast
# corner 22 ps short of hold on the new routes. Both repairs run once more on them.
global_route -start_incremental
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
# The router writes the congestion report only when it ends with overflow.
file delete $reports/5_1_global_route_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/5_1_global_route_congestion.rpt
write_guides $results/5_1_global_route.guide

estimate_parasitics -global_routing
report_slack "after the second round"

write_db $results/5_1_global_route.odb
write_def $results/5_1_global_route.def

# M6 over the banks
source [file join [file dirname [info script]] m6_usage.tcl]
report_m6_usage $results/5_1_global_route.guide $reports/5_1_global_route_congestion.rpt \
  $reports/5_1_global_route_m6.txt
# The congestion report counts edges over the adjusted capacity, a quarter of every
# layer's tracks being held back for the detailed router. The router itself stops only
# where no track is left.
set channel [open $reports/5_1_global_route_m6.txt a]
puts $channel "overflow here is over the adjusted capacity (M2-M7 at 0.25)"
close $channel
