# Global and detailed routing to M5, fill and supply check

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

set reports $::env(REPORTS_DIR)
set final $::env(RESULTS_DIR)/final
file mkdir $final

# Crowding of a global route, from its congestion report: gcells over capacity, the
# tracks that they lack and the worst ratio of use to capacity
proc record_congestion {report summary_file heading mode} {
    set crowded 0
    set missing 0
    set worst 0.0
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
            incr crowded
            incr missing [expr {$usage - $capacity}]
            set worst [expr {max($worst, double($usage) / max(1, $capacity))}]
        }
    }
    close $channel
    set summary [format "%s: %d gcells over capacity, %d tracks short, worst %.0f%%" \
                     $heading $crowded $missing [expr {100 * $worst}]]
    puts $summary
    set channel [open $summary_file $mode]
    puts $channel $summary
    close $channel
    return $missing
}

# Global route
# Above 10,000 tracks short the stage stops and leaves the congestion report for the
# floorplan, since detailed routing would only spend its time there. The first outline
# lacked 31,000; at 6,000 detailed routing came within 1,200 violations.
set congestion_report $reports/5_global_route_congestion.rpt
set summary_file $reports/5_global_route.txt
global_route -allow_congestion -congestion_report_file $congestion_report
file copy -force $congestion_report $reports/5_global_route_congestion_first.rpt
set missing [record_congestion $congestion_report $summary_file "global route" w]
if {$missing > 10000} {
    write_db $::env(RESULTS_DIR)/5_global_route.odb
    error "global route overflows too far to route in detail: see $congestion_report"
}

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -allow_congestion -congestion_report_file $congestion_report
record_congestion $congestion_report $summary_file "global route after repair" a
write_db $::env(RESULTS_DIR)/5_global_route.odb

# Fill
# Fill and decap go in before detailed routing, because decap placed on routed wires can
# break their spacing on M1.
# Each threshold has its own fill, since the implant follows the row's neighbours.
set fill_cells {}
foreach flavour $thresholds {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# Supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# Violations left by the router stop the stage before the final database is written
set violations 0
set channel [open $reports/5_route_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $channel
set channel [open $reports/5_global_route.txt a]
puts $channel "detailed route: $violations violations left"
close $channel
if {$violations > 0} {
    error "detailed route left $violations violations: see $reports/5_route_drc.rpt"
}

# Final database
write_db $final/dir_bank.odb
write_def $final/dir_bank.def
write_verilog $final/dir_bank.v
