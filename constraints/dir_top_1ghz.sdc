# dir_top_1ghz: the top of the 1 GHz speed grade, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: each clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line-buffer macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tracker channel, west edge
set core [at_mean_arrival core_clk]
set tracker_inputs [get_ports {trk_req_valid trk_req_data[*] trk_rsp_ready}]
set tracker_outputs [get_ports {trk_req_ready trk_rsp_valid trk_rsp_data[*]}]
set_input_delay {*}$core -max 450 $tracker_inputs
set_input_delay {*}$core -min 0 $tracker_inputs
set_output_delay {*}$core -max 450 $tracker_outputs
set_output_delay {*}$core -min 0 $tracker_outputs

# Memory channel, east edge
set memory_inputs [get_ports {mem_cmd_credit mem_rd_valid mem_rd_slot[*] mem_rd_beat mem_rd_data[*]}]
set memory_outputs [get_ports {mem_cmd_valid mem_cmd_write mem_cmd_addr[*] mem_cmd_slot[*] mem_wr_valid mem_wr_data[*]}]
set_input_delay {*}$core -max 650 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 650 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Register ring, south edge
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets, scan and test: 500 ps on the core side, half its period, and 40% of the ring
# clock's period
# The last scan chain is the ring domain's, the others belong to core_clk.
set ring_bit [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $ring_bit} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

set core_side_inputs [get_ports [concat core_rst_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 500 $core_side_inputs
set_input_delay {*}$core -min 0 $core_side_inputs
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$ring -max 4000 [get_ports [list ring_rst_n "scan_in\[$ring_bit\]"]]
set_input_delay {*}$ring -min 0 [get_ports [list ring_rst_n "scan_in\[$ring_bit\]"]]
set_output_delay {*}$ring -max 4000 [get_ports "scan_out\[$ring_bit\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_bit\]"]

# Reset paths
# Both resets are asserted asynchronously, and the bounds below time each port to its
# reset synchronizers (core_rst_n has one in each domain) within one period of the
# faster clock it meets. The removal side is left to the synchronizers. From there the
# assertion goes on through the synchronizer flops' asynchronous clear. The core
# domain's functional reset is the AND of the hold flop and its synchronizer's output,
# so it reaches every core flop's synchronous reset and the top's clock-gate enables,
# and the ring synchronizer's output takes ring_in_ready low. The timer follows a clear
# to the flop's output only when told to, which neither the layout nor the sign-off
# does. make reset-arcs times ring_rst_n to ring_in_ready under its bound with those
# arcs on. The core side's paths stay untimed: a flop that the assertion reaches after
# the first edge takes the reset at a later one, because the functional reset stays low
# while core_rst_n does.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# Register accesses cross on a request and acknowledge handshake through two-flop
# synchronizers, with address and data held while the request is pending. A bound of
# one core period keeps every bit well inside the two-cycle synchronizer latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
