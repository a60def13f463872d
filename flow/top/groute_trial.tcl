# Global route trial: congestion, and M6 over the east banks

set results $::env(RESULTS_DIR)
read_db $results/3_2_place.odb
source [file join [file dirname [info script]] slow_corner.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
# The same reserve as the real route, so that the trial shows what it will lack. Without
# it the trial on the first floorplan of the 1.6:1 die read no shortfall, and the route
# after the tree lacked about 7,000 tracks.
set_global_routing_layer_adjustment M2-M7 0.25

set reports $results/reports
file mkdir $reports
# The router writes the congestion report only when it ends with overflow.
file delete $reports/4_groute_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/4_groute_congestion.rpt
write_guides $results/4_groute.guide

write_db $results/4_groute.odb
write_def $results/4_groute.def

# M6 over the banks
source [file join [file dirname [info script]] m6_usage.tcl]
report_m6_usage $results/4_groute.guide $reports/4_groute_congestion.rpt $reports/4_groute_m6.txt
