# Placed timing at the slow corner, functional mode as sign-off reads it

set results $::env(RESULTS_DIR)
read_db $results/3_2_place.odb
source [file join [file dirname [info script]] slow_corner.tcl]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports

# Summary
report_worst_slack -max -digits 1 > $reports/3_3_timing_summary.txt
report_tns -max -digits 1 >> $reports/3_3_timing_summary.txt
report_worst_slack -min -digits 1 >> $reports/3_3_timing_summary.txt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/3_3_timing_summary.txt

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/3_3_timing_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/3_3_timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt
report_design_area > $reports/3_3_area.rpt
