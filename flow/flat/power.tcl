# Standard-cell power of both levels over one window of simulated activity, at the
# typical corner (TT, 0.7 V, 25 C)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Cells first, whose picosecond units the SDC uses, then the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
}

# Both levels, their parasitics, and the window's activity
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier dir_top
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(BANK_SPEF)
}
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# Sequential, combinational and clock groups: the standard cells of both levels
set report $::env(REPORT)
report_power -digits 6 > $report
set cells 0.0
set found 0
foreach line [split [exec cat $report] \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        set cells [expr {$cells + $value}]
        incr found
    }
}
if {$found != 3} {
    error "the power report lacks a cell group: see $report"
}
set channel [open $report a]
puts $channel [format "standard_cell_power_w %.6e" $cells]
close $channel
puts [format "standard-cell power %.4f mW" [expr {1e3 * $cells}]]
