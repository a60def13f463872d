# Clock tree behind the root gate, then setup and hold repair at both corners

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# The tree is routed on the upper layers, so its estimate takes M5 (19 ohm/um) rather
# than the platform's clock value of 51 ohm/um
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the registers. They are taken off before the tree is built and put back on it after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    set net [$term getNet]
    if {$net eq "NULL"} {
        error "macro [$inst getName] has no clock"
    }
    lappend sram_clocks [list $inst [$net getName]]
    $term disconnect
}
puts "clock pins of [llength $sram_clocks] macros taken off the tree"

# Tree
# Skew is bounded because every port path is held to the registers' mean arrival. The
# buffers are LVT, for the shortest insertion delay and the least spread between corners.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -no_inverters

# Leaves of the tree under a net: nets that reach flop clock pins
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flop 0
        foreach term [$current getITerms] {
            set master_name [[[$term getInst] getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match BUF* $master_name] && $pin eq "A"} {
                set output [[$term getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[regexp {^(SDFH|DFFH)} $master_name] && $pin eq "CLK"} {
                set drives_flop 1
            }
        }
        if {$drives_flop} { lappend leaves $current }
    }
    return $leaves
}

proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getLocation]
        }
    }
    return {}
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds
# the nearest leaf buffer, so that it is clocked with that leaf's registers. Hung on the
# leaf itself, its 25 fF pin slowed the leaf and clocked the SRAM up to 85 ps after the
# registers, which cost hold buffers on every SRAM input.
set sram_index 0
foreach entry $sram_clocks {
    lassign $entry inst net_name
    set leaves [tree_leaves [$block findNet $net_name]]
    set term [$inst findITerm clk]
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        set location [driver_location $leaf]
        if {![llength $location]} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the tree under $net_name for [$inst getName]"
    }
    foreach leaf_term [$best getITerms] {
        if {[$leaf_term isOutputSignal]} { set leaf_buffer [$leaf_term getInst] }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$sram_index]
    set net [odb::dbNet_create $block sram_clock_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $term connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro %s clocked by %s beside leaf %s, %.1f um away" [$inst getName] [$buffer getName] \
              [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
    incr sram_index
}

# Scan chains by clock leaf
source $::env(FLOW_DIR)/../common/scan_reorder.tcl
reorder_scan_chains $::env(REPORTS_DIR)/4_cts_scan_reorder.txt

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

# Summary for the log
foreach corner_name $corners {
    puts [format "corner %s: setup worst slack %.1f ps, hold worst slack %.1f ps" $corner_name \
              [worst_slack -max -corner $corner_name] [worst_slack -min -corner $corner_name]]
}
report_clock_skew
report_tns
report_wns

# Database
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
