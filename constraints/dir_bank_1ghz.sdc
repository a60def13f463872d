# dir_bank_1ghz: the bank of the 1 GHz speed grade, functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 30 [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Test controls are held off in the functional sign-off mode only. The flow leaves them
# free, so that scan shift paths get hold repair from this file too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
}

# Port electricals. The timing views are written without the driving cell, which would
# otherwise be counted into every arc of the model.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The layout keeps the outputs' own transition to 200 ps, so that the top's wire to its
# first cell has the rest of the library's 320 ps. Without it the routed bank drove some
# outputs at up to 0.56 ns from registers 125 um inside. Sign-off judges the whole net in
# the top's flat run, so this stands for the layout only.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_transition 200 [all_outputs]
}

# Port budgets: the top's share of each 1,000 ps cycle, counted from the mean clock arrival
# at the bank's registers, as derived in Speed grade at 1 GHz, Bank port budgets, from the
# split of the flat paths at the bank's pins. The bank keeps the rest less the 35 ps of
# setup uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# tracker side, west edge
# rsp_valid and rsp_data enter the merge's round robin in the top in their cycle of
# arrival, so the top takes most of the cycle on the outputs.
set west_inputs [get_ports {req_valid req_data[*] rsp_credit}]
set west_outputs [get_ports {req_credit rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 300 $west_inputs
set_input_delay {*}$outside -min 30 $west_inputs
set_output_delay {*}$outside -max 570 $west_outputs
set_output_delay {*}$outside -min -20 $west_outputs

# line-buffer side, east edge: beats to and from the east strip, up to 200 um over the
# east banks
set east_inputs [get_ports {fill_entry[*] fill_data[*] fill_credit victim_credit}]
set east_outputs [get_ports {fetch_valid fetch_data[*] fill_done victim_valid victim_beat victim_line[*] victim_data[*]}]
set_input_delay {*}$outside -max 700 $east_inputs
set_input_delay {*}$outside -min 30 $east_inputs
# fill_valid and fill_beat enable the fill registers' clock gates, whose clock leads the
# registers' mean by about 160 ps, so the bank keeps 50 ps more of these two.
set fill_enables [get_ports {fill_valid fill_beat}]
set_input_delay {*}$outside -max 650 $fill_enables
set_input_delay {*}$outside -min 30 $fill_enables
set_output_delay {*}$outside -max 610 $east_outputs
set_output_delay {*}$outside -min -20 $east_outputs

# centre channel, south edge
# wake enables the root clock gate, whose clock leads the registers' mean by the whole
# tree; tag_inject comes from the ring node's CONTROL register.
set_input_delay {*}$outside -max 350 [get_ports core_rst_n]
set_input_delay {*}$outside -min 30 [get_ports core_rst_n]
set_input_delay {*}$outside -max 400 [get_ports wake]
set_input_delay {*}$outside -min 30 [get_ports wake]
set_input_delay {*}$outside -max 450 [get_ports {tag_inject[*]}]
set_input_delay {*}$outside -min 30 [get_ports {tag_inject[*]}]

# scan and test, south edge
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]
