# Late change's logic alone, for its synthesis. Inputs come from registers early in the
# cycle, from the tag compare and the macros' enables in the middle, and from park and
# the decision stage's next reserved ways late. The outputs go straight into flops.
create_clock -name core_clk -period 1250 [get_ports clk]
set_input_delay 150 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk park tag_ce tag_we b1_hit* reserved_next*}]]
set_input_delay 700 -clock core_clk [get_ports {tag_ce tag_we b1_hit*}]
set_input_delay 900 -clock core_clk [get_ports park]
set_input_delay 1000 -clock core_clk [get_ports reserved_next*]
set_output_delay 150 -clock core_clk [all_outputs]
set_load 5 [all_outputs]
