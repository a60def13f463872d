# Synthesis of one level, for the bank or for the top

# Words: top= out= sdc= [param=NAME=VALUE] [blackbox=MODULE] [lib=LIBERTY] [vt=] [threads=]
# [effort=] [platform=], then -- and the sources
set settings [dict create top "" out "" sdc "" vt "L R SL" threads 4 effort high \
                  platform /opt/orfs/flow/platforms/asap7]
set parameters {}
set blackboxes {}
set extra_libs {}
set sources {}
set reading_sources 0
foreach word $argv {
    if {$reading_sources} {
        lappend sources $word
    } elseif {$word eq "--"} {
        set reading_sources 1
    } elseif {[regexp {^param=(.+)$} $word -> value]} {
        lappend parameters $value
    } elseif {[regexp {^blackbox=(.+)$} $word -> value]} {
        lappend blackboxes $value
    } elseif {[regexp {^lib=(.+)$} $word -> value]} {
        lappend extra_libs $value
    } elseif {[regexp {^([a-z]+)=(.*)$} $word -> key value] && [dict exists $settings $key]} {
        dict set settings $key $value
    } else {
        error "synth.tcl: unknown word '$word'"
    }
}
foreach key [dict keys $settings] {
    set $key [dict get $settings $key]
}
foreach key {top out sdc} {
    if {[set $key] eq ""} { error "synth.tcl: $key= is required" }
}
if {![llength $sources]} { error "synth.tcl: no sources after --" }
file mkdir $out
set_thread_count $threads

# Libraries at SS, macros last
# LVT comes first and gives the flops: its clock to output is a quarter faster than RVT's
# at SS, which counts where a macro's 240 ps read already takes a fifth of the cycle. RVT
# serves the logic that has slack, at a tenth of LVT's leakage, for the idle power. SLVT
# is there for the few late paths; the limit of 32% of cells is checked at the end.
set lib_dir $platform/lib/NLDM
set primary [lindex $vt 0]
read_liberty $lib_dir/asap7sc7p5t_SEQ_${primary}VT_SS_nldm_220123.lib
foreach flavour $vt {
    foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120} {
        set pattern [string map [list * ${flavour}VT_SS_nldm] asap7sc7p5t_${group}.lib.gz]
        read_liberty $lib_dir/$pattern
    }
}

# Flops of the other thresholds are barred, but their clock gates stay readable because
# the clock gate wrapper instantiates the RVT cell.
foreach flavour [lrange $vt 1 end] {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
    set_dont_use [list DFF*_ASAP7_75t_$flavour SDF*_ASAP7_75t_$flavour D?Lx*_ASAP7_75t_$flavour]
}
if {"R" ni $vt} {
    read_liberty -dont_use * $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
foreach library $extra_libs {
    read_liberty $library
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap, and scan flops
# come only from the layout scripts. The fractional drive cells are barred as in the
# platform, because their pins are hard to reach.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L]

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Registers keep their names and polarity, so that checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# An always-enabled gate would be removed, so every gate of the clock gate wrapper is held
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort $effort

# Results
write_netlist $out/$top.v

# A black box keeps its parameter values on its instances, which the layout's Verilog
# reader refuses. The box is built for its own parameters, so they are dropped here.
if {[llength $blackboxes]} {
    set channel [open $out/$top.v r]
    set netlist [read $channel]
    close $channel
    foreach module $blackboxes {
        regsub -all "(\\m$module)\\s+#\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $netlist {\1} netlist
    }
    set channel [open $out/$top.v w]
    puts -nonewline $channel $netlist
    close $channel
}
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt

# Cell counts by kind and threshold
set counts [dict create cells 0 flops 0 buffers 0 macros 0 ties 0]
foreach flavour $vt {
    dict set counts $flavour 0
}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro] || [string match fakeram* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $master]} { dict incr counts buffers }
    if {[string match TIE* $master]} { dict incr counts ties }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour] && [dict exists $counts $flavour]} {
        dict incr counts $flavour
    }
}
set report [open $out/synth_counts.txt w]
puts $report "top $top"
puts $report "parameters [join $parameters { }]"
puts $report "cells [dict get $counts cells]"
puts $report "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $report "flops [dict get $counts flops]"
puts $report "buffers [dict get $counts buffers]"
puts $report "macros [dict get $counts macros]"
puts $report [format "cell_area_um2 %.1f" $area]
foreach flavour $vt {
    set share [expr {100.0 * [dict get $counts $flavour] / max(1, [dict get $counts cells])}]
    puts $report [format "vt_%s %d %.1f%%" $flavour [dict get $counts $flavour] $share]
}
close $report

if {"SL" in $vt && [dict get $counts SL] > 0.32 * [dict get $counts cells]} {
    error "SLVT cells are [dict get $counts SL] of [dict get $counts cells], over the limit of 32%"
}
