# Abstract and timing view of the bank for the top, one corner a session

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The model is nominal, because the top's own derates and uncertainty apply to it there.
# The driving cell stays out, since it would be counted into every arc of the model.
set writing_views 1
read_sdc $::env(SDC_FILE)
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name dir_bank_[string tolower $corner] $views/dir_bank_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dir_bank.lef
}
