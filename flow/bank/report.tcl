# Routed timing in functional mode at one corner, from extracted parasitics

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/final/dir_bank.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set report $::env(REPORTS_DIR)/6_route_timing_[string tolower $corner].txt
set channel [open $report w]
puts $channel "corner $corner, mode $::env(SIGNOFF_MODE), extracted parasitics, propagated clocks"
puts $channel [format "setup_worst_slack_ps %.1f" [worst_slack -max]]
puts $channel [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $channel [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
puts $channel [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $channel

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew input_pins} -digits 1 >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -5 $report]

source $::env(FLOW_DIR)/scan_enable.tcl
set channel [open $report a]
puts $channel $scan_enable_summary
close $channel
