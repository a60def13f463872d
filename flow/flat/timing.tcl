# Flat timing across both levels: the routed top and the routed bank netlist in each
# of its four places, each level with its own extracted parasitics, one corner and
# one mode a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set lib_dir $platform/lib/NLDM

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# The first Liberty sets the units: the cells' picoseconds, which the SDC uses, so the
# macros' nanosecond views come last
foreach flavour {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
}

# Both netlists, linked flat
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier dir_top

# Constraints of the top as built, with the clocks propagated through both trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics, the bank's under each of its instances
read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(BANK_SPEF)
}

# Slack
set report $::env(REPORT)
set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner"
puts $channel "setup_worst_slack_ps [format %.1f [worst_slack -max]]"
puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $channel "hold_worst_slack_ps [format %.1f [worst_slack -min]]"
puts $channel "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 >> $report
puts [exec head -5 $report]

# A miss fails the run
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    error "flat timing missed in mode $mode at corner $corner: see $report"
}
