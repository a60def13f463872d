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

# Routed wires are extracted; a placed or clocked database has only estimates. With
# VIEW_SPEF the model is timed on that file instead, and only the model is written.
set clock_net [[ord::get_db_block] findNet core_clk]
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)

    # A net that the file lacks keeps no parasitics at all. Outputs that drive nothing
    # (spare cells, unused carries) have none in any extraction and are let through.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "views: no annotation count after reading $::env(VIEW_SPEF)"
    }
    set drivers [regexp -all -inline -line {^ (\S+)$} $annotation]
    if {[llength $drivers] != 2 * ($unannotated + $partial)} {
        error "views: [expr {[llength $drivers] / 2}] drivers listed of $unannotated and $partial counted"
    }
    set block [ord::get_db_block]
    set loaded {}
    foreach {line driver} $drivers {
        set sinks 1
        if {[regexp {^(.*)/([^/]+)$} $driver -> instance terminal] &&
            [set cell [$block findInst $instance]] ne "NULL"} {
            set net [[$cell findITerm $terminal] getNet]
            set sinks [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
        if {$sinks > 0} {
            lappend loaded $driver
        }
    }
    puts "views: $unannotated drivers without and $partial with part of their parasitics, [llength $loaded] of them with a load"
    if {[llength $loaded] > 0} {
        error "views: no parasitics in $::env(VIEW_SPEF) for [lrange $loaded 0 9]"
    }
    puts "views from $::env(VIEW_SPEF) on $::env(VIEW_SOURCE)"
} elseif {[$clock_net getWire] ne "NULL"} {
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
if {$corner eq "SS" && ![info exists ::env(VIEW_SPEF)]} {
    write_abstract_lef -bloat_occupied_layers $views/dir_bank.lef
}
