# Decision-stage mark alone, for its synthesis. Its inputs are register outputs, but for
# the old data of b2_line_dirty, which comes late out of the tag stage's read. The mark
# and the way then pass the old decode into the dirty bits, about 300 ps at SS, and a
# long wire, so the patch is held to a short path.
create_clock -name core_clk -period 1250
set_input_delay 250 -clock core_clk [delete_from_list [all_inputs] [get_ports line_next_dirty*]]
set_input_delay 1000 -clock core_clk [get_ports line_next_dirty*]
set_output_delay 750 -clock core_clk [get_ports {mark* way*}]
set_output_delay 150 -clock core_clk [get_ports line_dirty*]
set_load 5 [all_outputs]
