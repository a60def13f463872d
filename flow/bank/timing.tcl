# Placed timing at the slow corner, clocks still ideal

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.txt
set channel [open $report w]
puts $channel "corner $corner, placement parasitics, ideal clocks"
puts $channel "wns_ps [format %.1f [expr {min(0.0, [worst_slack -max])}]]"
puts $channel "tns_ps [format %.1f [total_negative_slack -max]]"
puts $channel "worst_slack_ps [format %.1f [worst_slack -max]]"
close $channel

# Constraints that match nothing and ends without constraints stop the flow here
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_input_delay}
set faults [string trim [join [concat [lsearch -all -inline -nocase [split $sdc_messages \n] *warning*] [list $setup_messages]] \n]]
if {$faults ne ""} {
    set channel [open $report a]
    puts $channel $faults
    close $channel
    error "constraints incomplete:\n$faults"
}

report_wns >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1 >> $report
report_failing_paths >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -3 $report]

# Cells, thresholds and utilization of the placed bank
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] && [dict exists $counts $flavour]} {
        dict incr counts $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set channel [open $report a]
puts $channel "\ncells [dict get $counts cells] (taps and endcaps aside), cell area [format %.1f $cell_area] um2"
foreach flavour {L R SL} {
    puts $channel [format "vt %s %d cells, %.1f%%" $flavour [dict get $counts $flavour] \
                       [expr {100.0 * [dict get $counts $flavour] / [dict get $counts cells]}]]
}
puts $channel [format "utilization %.1f%% (placed cells and macros over the core of %.1f um2)" \
                   [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]

source $::env(FLOW_DIR)/scan_enable.tcl
puts $channel $scan_enable_summary
close $channel

if {[dict get $counts SL] > 0.32 * [dict get $counts cells]} {
    error "SLVT cells are [dict get $counts SL] of [dict get $counts cells], over the limit of 32%"
}
