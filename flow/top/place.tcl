# dir_top placement: timing-driven global placement, repair, legal placement

set results $::env(RESULTS_DIR)
read_db $results/3_1_scan_stitch.odb
source [file join [file dirname [info script]] slow_corner.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# The strips and channels are about 60% full, and a target density of 0.6 keeps the
# east strip from packing tighter than the rest.
global_placement -timing_driven -routability_driven -skip_initial_place -density 0.6

# Repair
# scan_en and test_mode are held at 0 by case analysis, so their nets are buffered only
# on request. Setup repair comes before the clock tree here because the fetch stage's
# compare with 32 queued victims is too deep for one cycle as written and has to be
# rebuilt.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# Legal placement
# Legalizing the east strip after repair moves some cells tens of microns and cost one
# victim path 200 ps, so both repairs run once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

write_db $results/3_2_place.odb
write_def $results/3_2_place.def
