# Routed timing at one corner (CORNERS), functional mode, on extracted wires

set results $::env(RESULTS_DIR)
read_db $results/final/dir_top.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $results/reports
set name [string tolower $corners]

# Extraction reaches the timer only by way of a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/dir_top_$name.spef
read_spef $results/final/dir_top_$name.spef

set summary $reports/6_timing_$name.txt

# Summary
set channel [open $summary w]
puts $channel "corner $corners, func mode, extracted"
puts $channel [format "setup worst slack %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $channel [format "hold worst slack %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $summary
report_clock_skew >> $summary
report_clock_latency >> $summary

# Paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/6_timing_${name}_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/6_timing_${name}_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/6_timing_${name}_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $reports/6_timing_${name}_paths.rpt
