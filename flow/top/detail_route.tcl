# dir_top detailed route, fill and the supply check

set results $::env(RESULTS_DIR)
read_db $results/5_1_global_route.odb
set reports $results/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Antennas
# The kit's technology LEF has no antenna rules, so this check is expected to find
# nothing. It stays so that a rule set with them would show up here.
check_antennas -report_file $reports/5_1_antenna.rpt

# Detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 1200 -verbose 1

# Fill
# Fillers only, since decap cells carry M1 shapes that can come too close to wires
# already routed. Each threshold flavour needs its own, to continue the implant of its
# neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# Supplies
global_connect
check_power_grid -net VDD -error_file $reports/5_2_grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/5_2_grid_vss.rpt

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# Markers that the router left stop the flow here, once the database is written.
if {[file size $reports/5_2_route_drc.rpt] > 0} {
  error "detail_route: the router left markers, see $reports/5_2_route_drc.rpt"
}
