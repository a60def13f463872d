# Abstract and timing view of the bank for the top, one corner a session

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set views $::env(VIEWS_DIR)
file mkdir $views
set view_name dir_bank_[string tolower $corner]

# Constraints without the driving cell, which write_timing_model would count into every
# arc of the model. The copy is made from the flow's file each time, line by line.
set view_sdc $views/$view_name.sdc
set source [open $::env(SDC_FILE) r]
set copy [open $view_sdc w]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    puts $copy $line
}
close $source
close $copy

# The model is nominal, because the top's own derates and uncertainty apply to it there
set ::clock_tree_built 1
read_sdc $view_sdc
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# Routed wires are extracted; a placed or clocked database has only estimates
set clock_net [[ord::get_db_block] findNet core_clk]
if {[$clock_net getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    puts "views from extracted parasitics of $::env(VIEW_SOURCE)"
    # One set of extraction rules serves every corner, so one SPEF goes with the views
    if {$corner eq "SS"} {
        write_spef $views/dir_bank.spef
    }
} else {
    estimate_parasitics -placement
    puts "views from placement estimates of $::env(VIEW_SOURCE)"
}

write_timing_model -library_name $view_name $views/$view_name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dir_bank.lef
}
