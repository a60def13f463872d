# Late change to victim choice: a metal-only ECO on the frozen, routed bank

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set final $::env(RESULTS_DIR)/final
file mkdir $reports $final
set summary [open $reports/6_eco.txt w]

proc note {text} {
    puts "eco: $text"
    puts $::summary $text
    flush $::summary
}

# The database escapes brackets in names
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Signal graph
# Nets are joined through combinational cells only, so registers and macros end a cone.
proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock]}
}

proc inputs_of {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [plain_name $inst] has no output"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$net getName] has no driver in the bank"
}

proc fanout {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![combinational $inst]} continue
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} { lappend nets $next }
    }
    return $nets
}

proc fanin {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![combinational $inst]} continue
        foreach input [inputs_of $inst] {
            if {[$input getNet] ne "NULL"} { lappend nets [$input getNet] }
        }
    }
    return $nets
}

proc cone {nets step} {
    set reached [dict create]
    foreach net $nets { dict set reached $net 1 }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach next [$step [lindex $nets $index]] {
            if {![dict exists $reached $next]} {
                dict set reached $next 1
                lappend nets $next
            }
        }
    }
    return $reached
}

# Names of the registers and macros at the far end of a cone
proc cone_ends {net step} {
    set wanted [expr {$step eq "fanin" ? "isOutputSignal" : "isInputSignal"}]
    set names [dict create]
    foreach member [dict keys [cone [list $net] $step]] {
        foreach iterm [$member getITerms] {
            if {[$iterm $wanted] && ![combinational [$iterm getInst]]} {
                dict set names [plain_name [$iterm getInst]] 1
            }
        }
    }
    return [dict keys $names]
}

# Registers of an RTL name, every bit of a bus
proc register_stem {name} {
    regsub {[\[$].*} $name {}
}

proc registers_named {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [register_stem [plain_name $inst]] eq $name} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "eco: no register named $name" }
    return $found
}

proc data_net {register} {
    set net [[$register findITerm D] getNet]
    if {$net eq "NULL"} { error "eco: [plain_name $register] has nothing on D" }
    return $net
}

# Dominators
# The nets that every path from the source to the targets passes, in order from the
# source. Each lies on any single path, so one path found breadth first gives the
# candidates, and a candidate is kept when no target can be reached without it.
proc path_within {source targets members avoid} {
    set parent [dict create $source ""]
    set queue [list $source]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $targets $net]} {
            set path {}
            for {} {$net ne ""} {set net [dict get $parent $net]} { set path [linsert $path 0 $net] }
            return $path
        }
        foreach next [fanout $net] {
            if {$next eq $avoid || ![dict exists $members $next] || [dict exists $parent $next]} continue
            dict set parent $next $net
            lappend queue $next
        }
    }
    return {}
}

proc dominators {source target_nets} {
    set targets [dict create]
    foreach net $target_nets { dict set targets $net 1 }
    set behind [cone $target_nets fanin]
    set members [dict filter [cone [list $source] fanout] script {net -} { dict exists $behind $net }]
    set path [path_within $source $targets $members ""]
    if {![llength $path]} { error "eco: no path from [$source getName] to its targets" }
    set found {}
    foreach candidate [lrange $path 1 end] {
        if {![llength [path_within $source $targets $members $candidate]]} { lappend found $candidate }
    }
    return [list $found $path]
}

# Cell functions
# Truth tables come from the Liberty functions, so gates are told apart by what they do
# and a path's polarity is the product of the senses of its steps.
proc truth_table {master} {
    if {[info exists ::tables($master)]} { return $::tables($master) }
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] } else { set output [$mterm getName] }
    }
    set expression [string map {* " && " + " || "} [get_property [lindex [get_lib_pins */$master/$output] 0] function]]
    foreach name $inputs {
        set expression [regsub -all "\\m$name\\M" $expression "\$value($name)"]
    }
    set table {}
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set bit 0
        foreach name $inputs { set value($name) [expr {($code >> $bit) & 1}]; incr bit }
        lappend table [expr $expression]
    }
    set ::tables($master) [list $inputs $table]
}

proc pin_sense {inst pin} {
    lassign [truth_table [[$inst getMaster] getName]] inputs table
    set mask [expr {1 << [lsearch $inputs $pin]}]
    set rises 0
    set falls 0
    for {set code 0} {$code < [llength $table]} {incr code} {
        if {$code & $mask} continue
        set change [expr {[lindex $table [expr {$code | $mask}]] - [lindex $table $code]}]
        if {$change > 0} { incr rises }
        if {$change < 0} { incr falls }
    }
    expr {$rises && !$falls ? 1 : ($falls && !$rises ? -1 : 0)}
}

proc path_sense {path} {
    set sense 1
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set inst [[driver $to] getInst]
        set step 0
        foreach input [inputs_of $inst] {
            if {[$input getNet] eq $from} {
                set step [pin_sense $inst [[$input getMTerm] getName]]
                break
            }
        }
        if {$step == 0} { error "eco: [$from getName] to [$to getName] is not unate" }
        set sense [expr {$sense * $step}]
    }
    return $sense
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}
}

proc driving_pin {net} {
    get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"
}

# Timing as routed, for the choice of park's copy and the comparison at the end
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set worst_before [worst_slack -max]

# Mark enable
# Synthesis renames every gate and net, so the enable and park are found by structure
# around registers that keep their names. The tag stage's valid bit reaches the dirty
# bits only through the mark enable, which is therefore the last net that every path
# from b1_request_valid to them passes. A mark sets its bit, so an enable that reaches D
# without inversion is active high.
set request_valid [lindex [registers_named b1_request_valid] 0]
set dirty_bits [registers_named u_line_state.dirty]
lassign [dominators [[output_of $request_valid] getNet] [lmap inst $dirty_bits { data_net $inst }]] found path
if {![llength $found]} { error "eco: no net carries every path from b1_request_valid to the dirty bits" }
set mark [lindex $found end]
set mark_high [expr {[path_sense [lrange $path [lsearch $path $mark] end]] > 0}]
set mark_gate [[driver $mark] getInst]

# The op field is bits 61:60 of the request
set mark_inputs [cone_ends $mark fanin]
foreach bit {61 60} {
    if {![llength [lmap name $mark_inputs { expr {[string first "b1_request\[$bit\]" $name] == 0 ? $name : [continue]} }]]} {
        error "eco: the mark enable [$mark getName] does not read b1_request\[$bit\]"
    }
}
set mark_ends [cone_ends $mark fanout]
set others [lmap name $mark_ends { expr {[register_stem $name] eq "u_line_state.dirty" ? [continue] : $name} }]
if {[llength $others]} { error "eco: the mark enable [$mark getName] also reaches $others" }
note [format "mark enable: net %s, active %s, driven by %s (%s) at %.1f %.1f um, %d dirty bits behind it" \
          [$mark getName] [expr {$mark_high ? "high" : "low"}] [plain_name $mark_gate] \
          [[$mark_gate getMaster] getName] {*}[location $mark_gate] [llength $mark_ends]]

# Valid input of the enable's gate
# The term goes in on the gate's input from the valid bit rather than on its output, so
# that the tag compare, which arrives late, keeps its short path to the dirty bits. That
# input must control the gate: at one value it holds the enable inactive whatever the
# other inputs do, and a park then forces that value.
set valid_net [lindex $path [expr {[lsearch $path $mark] - 1}]]
set valid_pins [lmap iterm [inputs_of $mark_gate] { expr {[$iterm getNet] eq $valid_net ? $iterm : [continue]} }]
if {[llength $valid_pins] != 1} { error "eco: [plain_name $mark_gate] takes the valid term on [llength $valid_pins] pins" }
set valid_pin [lindex $valid_pins 0]
lassign [truth_table [[$mark_gate getMaster] getName]] inputs table
set mask [expr {1 << [lsearch $inputs [[$valid_pin getMTerm] getName]]}]
set inactive [expr {$mark_high ? 0 : 1}]
set holding ""
foreach value {0 1} {
    set held 1
    for {set code 0} {$code < [llength $table]} {incr code} {
        if {(($code & $mask) != 0) == $value && [lindex $table $code] != $inactive} { set held 0 }
    }
    if {$held} { set holding $value }
}
if {$holding eq ""} { error "eco: pin [[$valid_pin getMTerm] getName] of [plain_name $mark_gate] does not control the enable" }
note [format "valid term: net %s into pin %s, which holds the enable inactive at %d" \
          [$valid_net getName] [[$valid_pin getMTerm] getName] $holding]

# Park
# The decision stage's valid bit reaches its own D only through park
# (b2_request_valid <= b1_request_valid && !park, with the reset). The last net on that
# way that reads neither the reset nor b1_request_valid is park or its complement.
set decision_valid [lindex [registers_named b2_request_valid] 0]
set excluded [list [plain_name [lindex [registers_named reset_n] 0]] [plain_name $request_valid]]
lassign [dominators [[output_of $decision_valid] getNet] [list [data_net $decision_valid]]] found path
set park ""
foreach candidate [lreverse $found] {
    set inputs [cone_ends $candidate fanin]
    if {[lindex $excluded 0] ni $inputs && [lindex $excluded 1] ni $inputs} {
        set park $candidate
        break
    }
}
if {$park eq ""} { error "eco: no park term ahead of b2_request_valid" }
set park_high [expr {[path_sense [lrange $path [lsearch $path $park] end]] < 0}]
if {![dict exists [cone [list $park] fanout] [data_net $request_valid]]} {
    error "eco: the park term [$park getName] does not reach b1_request_valid"
}

# Copies of park behind buffers and inverters, each with its polarity
set root $park
set root_high $park_high
while {[combinational [[driver $root] getInst]] && [llength [inputs_of [[driver $root] getInst]]] == 1} {
    set input [lindex [inputs_of [[driver $root] getInst]] 0]
    if {[pin_sense [$input getInst] [[$input getMTerm] getName]] < 0} { set root_high [expr {!$root_high}] }
    set root [$input getNet]
}
set park_copies [list $root $root_high]
for {set index 0} {$index < [llength $park_copies]} {incr index 2} {
    lassign [lrange $park_copies $index end] net high
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![combinational $inst] || [llength [inputs_of $inst]] != 1} continue
        set next [[output_of $inst] getNet]
        if {$next eq "NULL" || [lsearch -exact $park_copies $next] >= 0} continue
        lappend park_copies $next [expr {[pin_sense $inst [[$iterm getMTerm] getName]] > 0 ? $high : !$high}]
    }
}

# A valid term that a park holds at 1 takes NOR2(term, park), and one held at 0 takes
# NAND2(term, !park). An inverter behind the gate restores the polarity. Of the copies of
# park with the wanted polarity the one that arrives first is used.
set gate_table [expr {$holding ? {1 0 0 0} : {1 1 1 0}}]
set park_wanted $holding
set park_copy ""
foreach {net high} $park_copies {
    if {$high != $park_wanted} continue
    set arrival [get_property [driving_pin $net] arrival_max]
    if {$park_copy eq "" || $arrival < $park_arrival} {
        set park_copy $net
        set park_arrival $arrival
    }
}
if {$park_copy eq ""} { error "eco: no copy of park that is active [expr {$park_wanted ? "high" : "low"}]" }
note [format "park: net %s, active %s, %d copies; net %s (active %s) taken, driven by %s at %.1f %.1f um, arriving at %.1f ps" \
          [$park getName] [expr {$park_high ? "high" : "low"}] [expr {[llength $park_copies] / 2}] \
          [$park_copy getName] [expr {$park_wanted ? "high" : "low"}] [plain_name [[driver $park_copy] getInst]] \
          {*}[location [[driver $park_copy] getInst]] $park_arrival]

# Spares
# Each cluster beside the tag column has a tie cell CLUSTER_tie that holds its gates'
# inputs low. The cluster nearest the valid term's driver, the enable's gate and park's
# copy gives the gate and the inverter.
proc free_spare {cluster tie_net table} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string first ${cluster}_ $name] != 0 || $name eq "${cluster}_tie"} continue
        if {[lindex [truth_table [[$inst getMaster] getName]] 1] ne $table} continue
        if {[[output_of $inst] getNet] ne "NULL"} continue
        if {[llength [lmap iterm [inputs_of $inst] { expr {[$iterm getNet] eq $tie_net ? [continue] : $iterm} }]]} continue
        return $inst
    }
    return ""
}

set best ""
foreach tie [$block getInsts] {
    if {![string match spare_tag_*_tie [$tie getName]]} continue
    set cluster [string range [$tie getName] 0 end-4]
    set tie_net [[output_of $tie] getNet]
    set gate [free_spare $cluster $tie_net $gate_table]
    set inverter [free_spare $cluster $tie_net {1 0}]
    if {$gate eq "" || $inverter eq ""} continue
    set cost 0.0
    foreach inst [list [[driver $valid_net] getInst] $mark_gate [[driver $park_copy] getInst]] {
        set cost [expr {$cost + [distance $tie $inst]}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $cluster $tie_net $gate $inverter]
    }
}
if {$best eq ""} { error "eco: no cluster beside the tag column has a free gate and inverter" }
lassign $best cost cluster tie_net gate inverter
note [format "spares: %s and %s of %s at %.1f %.1f um" [$gate getName] [$inverter getName] $cluster {*}[location $gate]]

set paths_file $reports/6_eco_paths.txt
set channel [open $paths_file w]
puts $channel "Before the change, corner $corner"
close $channel
report_checks -through [get_nets [$mark getName]] -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
report_checks -through [get_nets [$park_copy getName]] -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
set mark_before [get_property [lindex [find_timing_paths -through [get_nets [$mark getName]] -path_delay max] 0] slack]
set park_before [get_property [lindex [find_timing_paths -through [get_nets [$park_copy getName]] -path_delay max] 0] slack]

# Edit
global_route -start_incremental

set gated [odb::dbNet_create $block late_change_gated]
set valid_parked [odb::dbNet_create $block late_change_valid]
$tie_net setDoNotTouch 0
foreach spare [list $gate $inverter] {
    $spare setDoNotTouch 0
    foreach input [inputs_of $spare] { $input disconnect }
}
lassign [inputs_of $gate] first second
$first connect $valid_net
$second connect $park_copy
[output_of $gate] connect $gated
[lindex [inputs_of $inverter] 0] connect $gated
[output_of $inverter] connect $valid_parked
$valid_pin disconnect
$valid_pin connect $valid_parked
foreach spare [list $gate $inverter] { $spare setDoNotTouch 1 }
$tie_net setDoNotTouch 1

# Wires of the nets whose pins changed are routed again
set touched [list $valid_net $park_copy $tie_net $gated $valid_parked]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets routed again: [join [lmap net $touched { $net getName }] {, }]"
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/6_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1

# Supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Timing after the change
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set channel [open $paths_file a]
puts $channel "\nAfter the change, corner $corner"
close $channel
report_checks -through [get_nets [$mark getName]] -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
report_checks -through [get_nets [$park_copy getName]] -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
set mark_after [get_property [lindex [find_timing_paths -through [get_nets [$mark getName]] -path_delay max] 0] slack]
set park_after [get_property [lindex [find_timing_paths -through [get_nets [$park_copy getName]] -path_delay max] 0] slack]
note [format "corner %s, setup slack through the enable: %.1f ps before, %.1f ps after" $corner $mark_before $mark_after]
note [format "corner %s, setup slack through park's copy: %.1f ps before, %.1f ps after" $corner $park_before $park_after]
note [format "corner %s, worst setup slack: %.1f ps before, %.1f ps after" $corner $worst_before [worst_slack -max]]

# Violations left by the router stop the stage before the final database is written
set violations 0
set channel [open $reports/6_eco_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $channel
note "detailed route: $violations violations left"
close $summary
if {$violations > 0} {
    error "eco: detailed route left $violations violations, see $reports/6_eco_drc.rpt"
}

write_db $final/dir_bank.odb
write_def $final/dir_bank.def
write_verilog $final/dir_bank.v
