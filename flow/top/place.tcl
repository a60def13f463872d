# dir_top placement: timing-driven global placement, repair, legal placement

set results $::env(RESULTS_DIR)
read_db $results/3_1_scan_stitch.odb
source [file join [file dirname [info script]] slow_corner.tcl]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# Case analysis holds scan_en and test_mode at 0, which would leave them without port
# buffers and their nets of some 9,000 loads without a buffer tree, so the port buffers
# and the electrical repair see them free.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Global placement
# The strips and channels are about half full, and a target density of 0.6 keeps the
# east strip from packing tighter than the rest.
global_placement -timing_driven -routability_driven -skip_initial_place -density 0.6

# Spare gates
source [file join [file dirname [info script]] .. common spares.tcl]
place_spares spare 4 3 R

# Repair
# Setup repair comes before the clock tree here because the fetch stage's compare with
# 32 queued victims is too deep for one cycle as written, and the wake of a south bank
# depends on its own victim pin by way of the east strip.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

estimate_parasitics -placement
repair_electrical
repair_timing -setup

# Legal placement
# Legalizing the east strip after repair moves some cells tens of microns and cost one
# victim path 200 ps, so both repairs run once more on the legal placement, the
# electrical one last because setup repair's smaller cells broke slew limits.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_electrical
detailed_placement
check_placement

write_db $results/3_2_place.odb
write_def $results/3_2_place.def
