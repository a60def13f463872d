# Status-2 dirty-marking fix and scan of the late change's registers: an ECO on the routed
# bank of release 1.2

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(START_DB)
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
set summary [open $reports/6_eco2.txt w]

proc note {text} {
    puts "eco2: $text"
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
    error "eco2: [plain_name $inst] has no output"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco2: [$net getName] has no driver in the bank"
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

# Registers and macros at the far end of a cone, by name
proc cone_ends {nets step} {
    set wanted [expr {$step eq "fanin" ? "isOutputSignal" : "isInputSignal"}]
    set names [dict create]
    foreach member [dict keys [cone $nets $step]] {
        foreach iterm [$member getITerms] {
            if {[$iterm $wanted] && ![combinational [$iterm getInst]]} {
                dict set names [plain_name [$iterm getInst]] 1
            }
        }
    }
    return [dict keys $names]
}

# What a single pin reaches, for a net with several loads
proc load_ends {iterm} {
    set inst [$iterm getInst]
    if {![combinational $inst]} { return [list [plain_name $inst]] }
    cone_ends [list [[output_of $inst] getNet]] fanout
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
    if {![llength $found]} { error "eco2: no register named $name" }
    return $found
}

proc register_bit {name} {
    if {![info exists ::register_bits]} {
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] isSequential]} {
                set ::register_bits([regsub {\$.*} [plain_name $inst] {}]) $inst
            }
        }
    }
    if {![info exists ::register_bits($name)]} { error "eco2: no register $name" }
    return $::register_bits($name)
}

proc data_net {register} {
    set net [[$register findITerm D] getNet]
    if {$net eq "NULL"} { error "eco2: [plain_name $register] has nothing on D" }
    return $net
}

proc inverted_output {register} {
    set net [[$register findITerm QN] getNet]
    if {$net eq "NULL"} { error "eco2: [plain_name $register] has no inverted output in use" }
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

proc members_between {source target_nets} {
    set behind [cone $target_nets fanin]
    dict filter [cone [list $source] fanout] script {net -} { dict exists $behind $net }
}

proc dominators {source target_nets} {
    set targets [dict create]
    foreach net $target_nets { dict set targets $net 1 }
    set members [members_between $source $target_nets]
    set path [path_within $source $targets $members ""]
    if {![llength $path]} { error "eco2: no path from [$source getName] to its targets" }
    set found {}
    foreach candidate [lrange $path 1 end] {
        if {![llength [path_within $source $targets $members $candidate]]} { lappend found $candidate }
    }
    return [list $found $path]
}

# Cell functions
# Truth tables come from the Liberty functions, so a path's polarity is the product of
# the senses of its steps.
proc truth_table {master {output ""}} {
    if {[info exists ::tables($master/$output)]} { return $::tables($master/$output) }
    set inputs {}
    set outputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] } else { lappend outputs [$mterm getName] }
    }
    set pin [expr {$output eq "" ? [lindex $outputs end] : $output}]
    set expression [string map {* " && " + " || "} [get_property [lindex [get_lib_pins */$master/$pin] 0] function]]
    foreach name $inputs {
        set expression [regsub -all "\\m$name\\M" $expression "\$value($name)"]
    }
    set table {}
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set bit 0
        foreach name $inputs { set value($name) [expr {($code >> $bit) & 1}]; incr bit }
        lappend table [expr $expression]
    }
    set ::tables($master/$output) [list $inputs $table]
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
        if {$step == 0} { error "eco2: [$from getName] to [$to getName] is not unate" }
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
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc driving_pin {net} {
    get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"
}

# Timing figures, one corner at a time
set timing_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

proc worst_path_slack {corner delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner]
    if {![llength $paths]} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc net_slack {corner net} {
    worst_path_slack $corner max -through [driving_pin $net]
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Mark term
# The dirty bits are set through a single net that every path from b1_request_valid
# passes. Its polarity against b1_request_valid comes from the pin senses on the way, and
# QN of the register inverts once more.
set dirty_flops [registers_named u_line_state.dirty]
set dirty_nets [lsort -unique [lmap flop $dirty_flops { data_net $flop }]]
set dirty_pins [get_pins [lmap flop $dirty_flops { expr {"[plain_name $flop]/D"} }]]
set request_valid [register_bit b1_request_valid]
set source [inverted_output $request_valid]
lassign [dominators $source $dirty_nets] found path
set mark ""
foreach candidate [lreverse $found] {
    set ends [cone_ends [list $candidate] fanout]
    set others [lmap end $ends { expr {[register_stem $end] eq "u_line_state.dirty" ? [continue] : $end} }]
    if {![llength $others]} { set mark $candidate; break }
}
if {$mark eq ""} { error "eco2: no net ahead of the dirty bits that reaches them alone" }
set operation_bits [lmap bit {60 61} { plain_name [register_bit b1_request\[$bit\]] }]
set mark_inputs [cone_ends [list $mark] fanin]
foreach name $operation_bits {
    if {$name ni $mark_inputs} { error "eco2: the mark net [$mark getName] does not read $name" }
}
set mark_low [expr {[path_sense [lrange $path 0 [lsearch $path $mark]]] > 0}]
set mark_loads [lmap iterm [$mark getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set moved_loads {}
foreach iterm $mark_loads {
    set ends [load_ends $iterm]
    set dirty_ends [lmap end $ends { expr {[register_stem $end] eq "u_line_state.dirty" ? $end : [continue]} }]
    if {![llength $dirty_ends]} continue
    if {[llength $dirty_ends] != [llength $ends]} {
        error "eco2: [plain_name [$iterm getInst]] on the mark net reaches the dirty bits and other registers"
    }
    lappend moved_loads $iterm
}
set mark_driver [[driver $mark] getInst]
note [format "mark: net %s, active %s, driven by %s (%s) at %.1f %.1f um, %d of its %d loads lead to the %d dirty bits" \
          [$mark getName] [expr {$mark_low ? "low" : "high"}] [plain_name $mark_driver] [[$mark_driver getMaster] getName] \
          {*}[location $mark_driver] [llength $moved_loads] [llength $mark_loads] [llength $dirty_flops]]
note "mark: found as the last of [llength $found] dominators from [plain_name $request_valid]/QN to the dirty bits' D"

# Mark decode
# The cells behind the mark net decode it into the 256 dirty bits. Their other inputs are
# the set, decoded from b1_request's set bits, the way, decoded from the tag compare, and
# the fill's registers and the dirty bits themselves, which stay as they are.
set decode_nets [cone [list $mark] fanout]
set decode_cells [dict create]
foreach net [dict keys $decode_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [combinational [$iterm getInst]]} { dict set decode_cells [$iterm getInst] 1 }
    }
}

proc decode_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [dict exists $::decode_cells [$iterm getInst]] ? $iterm : [continue]}
    }
}

set set_bits [lmap bit {26 27 28 29 30 31} { plain_name [register_bit b1_request\[$bit\]] }]
set tag_macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match {g_tag\[*} [plain_name $inst]] ? [plain_name $inst] : [continue]}
}]
set kept_stems {b1_fill_valid b1_set b1_way u_line_state.dirty}
set set_nets {}
set way_nets {}
set kept_nets 0
set side_nets [dict create]
foreach inst [dict keys $decode_cells] {
    foreach iterm [inputs_of $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "eco2: [plain_name $inst] in the mark decode has an open input" }
        if {[dict exists $decode_nets $net] || [dict exists $side_nets $net]} continue
        dict set side_nets $net 1
        set ends [cone_ends [list $net] fanin]
        if {[llength $ends] && ![llength [lmap end $ends { expr {$end in $set_bits ? [continue] : $end} }]]} {
            lappend set_nets $net
        } elseif {[llength [lmap end $ends { expr {$end in $tag_macros ? $end : [continue]} }]]} {
            lappend way_nets $net
        } elseif {![llength [lmap end $ends { expr {[register_stem $end] in $kept_stems ? [continue] : $end} }]]} {
            incr kept_nets
        } else {
            error "eco2: [$net getName] enters the mark decode from [join $ends {, }], neither set, way, fill nor dirty bit"
        }
    }
}
set set_loads [::tcl::mathop::+ {*}[lmap net $set_nets { llength [decode_loads $net] }]]
set way_loads [::tcl::mathop::+ {*}[lmap net $way_nets { llength [decode_loads $net] }]]
note [format "decode: %d cells behind the mark net; their other inputs are %d set nets (%d loads in the decode), %d way nets (%d loads) and %d nets of the fill and the dirty bits" \
          [dict size $decode_cells] [llength $set_nets] $set_loads [llength $way_nets] $way_loads $kept_nets]

# Way nets as functions of the way
# Each way net is evaluated from the cells' Liberty functions, with the request an update,
# every line valid, and the request's tag stored in the hitting ways' macros and in the
# others with one bit flipped. The first sample leaves every other register at zero and
# every other macro output low. Later samples draw the tag, the flipped bit and all
# other inputs at random. The compare and the mark are evaluated too, and a sample counts
# only where they give the hits asked for and an active mark.
set hit_nets [lmap way {0 1 2 3} { data_net [register_bit b2_hit\[$way\]] }]
set valid_flops [registers_named u_line_state.valid]

proc numbers {count} {
    set list {}
    for {set number 0} {$number < $count} {incr number} { lappend list $number }
    return $list
}

set tag_macro_insts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_tag\[(\d)\]\.} [plain_name $inst] -> way]} { dict set tag_macro_insts $way $inst }
}

proc tag_bit {way bit} {
    if {![dict exists $::tag_macro_insts $way]} { error "eco2: no tag macro of way $way" }
    set iterm [[dict get $::tag_macro_insts $way] findITerm rd_out\[$bit\]]
    expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [$iterm getNet]}
}

proc quiet_output {register} {
    set iterm [$register findITerm QN]
    expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [$iterm getNet]}
}

# Inputs held in every sample, as values of the nets that registers and macros drive
set held_base [dict create]
dict set held_base [inverted_output $request_valid] 0
dict set held_base [inverted_output [register_bit b1_request\[60\]]] 0
dict set held_base [inverted_output [register_bit b1_request\[61\]]] 1
foreach flop $valid_flops {
    set net [quiet_output $flop]
    if {$net ne ""} { dict set held_base $net 0 }
}
set tag_nets [lmap bit [numbers 20] { inverted_output [register_bit b1_request\[[expr {32 + $bit}]\]] }]
set stored_nets [lmap way {0 1 2 3} { lmap bit [numbers 20] { tag_bit $way $bit } }]

proc leaf_value {net} {
    if {[dict exists $::held $net]} { return [dict get $::held $net] }
    if {$::drawn} { return [expr {int(rand() * 2)}] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [expr {[[$iterm getMTerm] getName] eq "QN" ? 1 : 0}] }
    }
    return 0
}

proc evaluate {net} {
    if {[info exists ::evaluated($net)]} { return $::evaluated($net) }
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source $iterm; break }
    }
    if {$source eq "" || ![combinational [$source getInst]]} {
        set value [leaf_value $net]
    } else {
        set inst [$source getInst]
        lassign [truth_table [[$inst getMaster] getName] [[$source getMTerm] getName]] inputs table
        set code 0
        set bit 0
        foreach name $inputs {
            set input [[$inst findITerm $name] getNet]
            if {$input eq "NULL"} { error "eco2: [plain_name $inst]/$name is open" }
            set code [expr {$code | ([evaluate $input] << $bit)}]
            incr bit
        }
        set value [lindex $table $code]
    }
    set ::evaluated($net) $value
}

proc sample {hits tag flip drawn} {
    set ::held $::held_base
    foreach net $::tag_nets bit [numbers 20] {
        set value [expr {($tag >> $bit) & 1}]
        dict set ::held $net [expr {1 - $value}]
        for {set way 0} {$way < 4} {incr way} {
            set stored [lindex $::stored_nets $way $bit]
            if {$stored eq ""} continue
            dict set ::held $stored [expr {$way in $hits || $bit != $flip ? $value : 1 - $value}]
        }
    }
    set ::drawn $drawn
    array unset ::evaluated
    set wanted [lmap way {0 1 2 3} { expr {$way in $hits} }]
    if {[lmap net $::hit_nets { evaluate $net }] ne $wanted} { return "" }
    if {[evaluate $::mark] != ($::mark_low ? 0 : 1)} { return "" }
    lmap net $::way_nets { evaluate $net }
}

expr {srand(1250)}
set way_columns {}
set unsteady [dict create]
set skipped 0
for {set way 0} {$way < 4} {incr way} {
    set column [sample [list $way] 0 0 0]
    if {$column eq ""} { error "eco2: a hit in way $way alone gives no such compare or no active mark" }
    for {set draw 0} {$draw < 48} {incr draw} {
        set values [sample [list $way] [expr {int(rand() * 0x100000)}] [expr {int(rand() * 20)}] 1]
        if {$values eq ""} { incr skipped; continue }
        foreach net $way_nets first $column value $values {
            if {$value != $first} { dict set unsteady $net 1 }
        }
    }
    lappend way_columns $column
}

# With two hits the decode must see the first of them, as first_way gives it. A way net
# that differs there is reported, and the equivalence check settles it.
set double_differs [dict create]
foreach {first second} {0 1 0 2 0 3 1 2 1 3 2 3} {
    set values [sample [list $first $second] 0 0 0]
    if {$values eq ""} { error "eco2: hits in ways $first and $second give no such compare or no active mark" }
    foreach net $way_nets value $values expected [lindex $way_columns $first] {
        if {$value != $expected} { dict lappend double_differs $net "$first+$second" }
    }
}

# Each way net takes the patch's form of the hit way with the same table
proc way_form {table} {
    for {set way 0} {$way < 4} {incr way} {
        set select [lmap other {0 1 2 3} { expr {$other == $way} }]
        if {$table eq $select} { return way_select\[$way\] }
        if {$table eq [lmap bit $select { expr {1 - $bit} }]} { return way_select_n\[$way\] }
    }
    foreach bit {0 1} {
        set code [lmap way {0 1 2 3} { expr {($way >> $bit) & 1} }]
        if {$table eq $code} { return way\[$bit\] }
        if {$table eq [lmap value $code { expr {1 - $value} }]} { return way_n\[$bit\] }
    }
    return ""
}

set way_forms {}
foreach net $way_nets index [numbers [llength $way_nets]] {
    set table [lmap column $way_columns { lindex $column $index }]
    set form [way_form $table]
    set outside [expr {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] - [llength [decode_loads $net]]}]
    note [format "way net %s: %s for ways 0 to 3 (%s), %d loads in the decode, %d outside%s%s" [$net getName] [join $table ""] \
              [expr {$form eq "" ? "no form of the way" : $form}] [llength [decode_loads $net]] $outside \
              [expr {[dict exists $unsteady $net] ? ", changes with the other inputs" : ""}] \
              [expr {[dict exists $double_differs $net] ? ", not first_way's value with hits [join [dict get $double_differs $net] { }]" : ""}]]
    if {[dict exists $unsteady $net] || $form eq ""} {
        error "eco2: way net [$net getName] is not a function of the hit way, so the decode cannot move to the decision stage as it is"
    }
    lappend way_forms $form
}
note "way nets: [llength $way_nets] evaluated with 4 single hits, [expr {4 * 48 - $skipped}] drawn samples ($skipped drawn without the hits or the mark) and 6 double hits"

# b2_line_dirty takes the tag stage's read of its set, with the fill's clear
set line_flops [lmap way {0 1 2 3} { register_bit b2_line_dirty\[$way\] }]
set line_pins [get_pins [lmap flop $line_flops { expr {"[plain_name $flop]/D"} }]]

# Timing before the change
set figures [dict create]
foreach timing_corner $timing_corners {
    dict set figures $timing_corner setup_before [worst_slack -max -corner $timing_corner]
    dict set figures $timing_corner hold_before [worst_slack -min -corner $timing_corner]
    dict set figures $timing_corner dirty_before [worst_path_slack $timing_corner max -to $dirty_pins]
    dict set figures $timing_corner line_before [worst_path_slack $timing_corner max -to $line_pins]
    dict set figures $timing_corner dirty_hold_before [worst_path_slack $timing_corner min -to $dirty_pins]
    dict set figures $timing_corner line_hold_before [worst_path_slack $timing_corner min -to $line_pins]
}
set paths_file $reports/6_eco2_paths.txt
set channel [open $paths_file w]
puts $channel "Before the change, into the dirty bits"
close $channel
report_checks -to $dirty_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
set channel [open $paths_file a]
puts $channel "\nBefore the change, into b2_line_dirty"
close $channel
report_checks -to $line_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file

# Fill cells give way
# Fill runs are kept per row. A run of abutting entries wide enough for a cell is taken
# out, the nearest to the cell's target, and the cell stands at its start. The place of a
# removed register counts as an entry too. Every fill cell removed, and every one that
# the filler adds to a part left over, counts as a changed instance, so a run that the
# cell fills exactly, of few fill cells, is worth a few microns more of distance.
proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

set rows [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getOrient]]
}

proc free_space {x0 x1 y orient} {
    dict lappend ::rows $y [list $x0 $x1 "" $orient]
}

proc take_room {width x y box} {
    lassign $box bx0 by0 bx1 by1
    set best ""
    dict for {row fills} $::rows {
        if {$row < $by0 || $row > $by1} continue
        set fills [lsort -integer -index 0 $fills]
        dict set ::rows $row $fills
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fills $first 0]
            if {$start < $bx0 || $start + $width > $bx1} continue
            set end $start
            for {set last $first} {$last < $count} {incr last} {
                lassign [lindex $fills $last] x0 x1
                if {$x0 != $end} break
                set end $x1
                if {$end - $start >= $width} break
            }
            if {$end - $start < $width} continue
            set removed [llength [lmap fill [lrange $fills $first $last] { expr {[lindex $fill 2] ne "" ? 1 : [continue]} }]]
            set cost [expr {abs($start + $width / 2 - $x) + abs($row - $y) + $removed * $::dbu \
                                + ($end > $start + $width ? 8 * $::dbu : 0)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $first $last]
            }
        }
    }
    if {$best eq ""} { error "eco2: no run of fill cells $width dbu wide left in $box" }
    lassign $best cost row first last
    set fills [dict get $::rows $row]
    set taken [lrange $fills $first $last]
    set start [lindex $taken 0 0]
    set end [lindex $taken end 1]
    set orient [lindex $taken 0 3]
    set rest [lreplace $fills $first $last]
    # What the cell leaves of the run stays free for the next one
    if {$end > $start + $width} { lappend rest [list [expr {$start + $width}] $end "" $orient] }
    dict set ::rows $row $rest
    set removed 0
    foreach fill $taken {
        if {[lindex $fill 2] ne ""} { odb::dbInst_destroy [lindex $fill 2]; incr removed }
    }
    list $start $row $orient $removed
}

proc around {x y reach} {
    set reach [expr {$reach * $::dbu}]
    list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
}

# The box around the target grows until a run fits
proc place_new {inst x y reach} {
    set master [$inst getMaster]
    while {[catch {take_room [$master getWidth] $x $y [around $x $y $reach]} found]} {
        if {$reach > 40} { error $found }
        set reach [expr {$reach * 2}]
    }
    lassign $found px py orient removed
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    return $removed
}


global_route -start_incremental

set touched {}
set added {}
set reconnected [dict create]
set fill_taken 0

proc move_loads {iterms net} {
    foreach iterm $iterms {
        lappend ::touched [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set ::reconnected [$iterm getInst] 1
    }
    lappend ::touched $net
}

proc mean_location {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
    }
    list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}

# Set decode copies
# b2_request's set bits hold the same request one cycle after b1_request's, so copies of
# the cells between b1_request's set bits and the set nets, reading b2_request's bits,
# give the set nets one cycle later. The copies take the set nets' loads in the mark
# decode, and the loads elsewhere stay. Each of b2_request's set bits feeds the copies
# and the patch through one buffer beside its flop, because the copies of large gates
# would otherwise load flops of drive 1 that also start the decision stage's clear.
set set_sources [dict create]
set set_flops [dict create]
foreach bit {26 27 28 29 30 31} {
    set earlier [register_bit b1_request\[$bit\]]
    set later [register_bit b2_request\[$bit\]]
    set earlier_net [inverted_output $earlier]
    set later_data [data_net $later]
    if {[cone_ends [list $later_data] fanin] ne [list [plain_name $earlier]]} {
        error "eco2: [plain_name $later] is loaded from [join [cone_ends [list $later_data] fanin] {, }], not from [plain_name $earlier] alone"
    }
    set step [path_within $earlier_net [dict create $later_data 1] [members_between $earlier_net [list $later_data]] ""]
    if {[path_sense $step] > 0} { error "eco2: [plain_name $later] takes the complement of [plain_name $earlier]" }
    dict set set_flops $earlier_net $later
}

set set_cells [dict create]
foreach net $set_nets {
    foreach member [dict keys [cone [list $net] fanin]] {
        if {![dict exists $set_flops $member]} { dict set set_cells [[driver $member] getInst] 1 }
    }
}

# Loads of each bit's buffer
set bit_loads [dict create]
foreach inst [dict keys $set_cells] {
    foreach iterm [inputs_of $inst] {
        if {[dict exists $set_flops [$iterm getNet]]} { dict incr bit_loads [$iterm getNet] }
    }
}
foreach net $set_nets {
    if {[dict exists $set_flops $net]} { dict incr bit_loads $net [llength [decode_loads $net]] }
}
set bit_buffers {}
dict for {earlier_net later} $set_flops {
    set count [expr {([dict exists $bit_loads $earlier_net] ? [dict get $bit_loads $earlier_net] : 0) + 1}]
    set master_name [expr {$count > 16 ? "BUFx6f_ASAP7_75t_R" : ($count > 6 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R")}]
    regexp {\[(\d+)\]} [plain_name $later] -> bit
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] status_dirty_set_bit_$bit]
    set buffered [odb::dbNet_create $block status_dirty_set_bit_net_$bit]
    [$buffer findITerm A] connect [inverted_output $later]
    [$buffer findITerm Y] connect $buffered
    lassign [$later getLocation] x y
    incr fill_taken [place_new $buffer $x $y 4]
    dict set set_sources $earlier_net $buffered
    lappend touched [inverted_output $later] $buffered
    lappend added $buffer
    lappend bit_buffers $buffer
}

set copy_nets [dict create]
set copies [dict create]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict keys $set_cells]] {
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} { error "eco2: [plain_name $inst] in the set decode drives [llength $outputs] nets" }
    set index [dict size $copies]
    set copy [odb::dbInst_create $block [$inst getMaster] status_dirty_set_$index]
    set net [odb::dbNet_create $block status_dirty_set_net_$index]
    [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $net
    dict set copy_nets [[lindex $outputs 0] getNet] $net
    dict set copies $inst $copy
    lappend touched $net
}
dict for {inst copy} $copies {
    foreach iterm [inputs_of $inst] {
        set net [$iterm getNet]
        if {[dict exists $copy_nets $net]} {
            set net [dict get $copy_nets $net]
        } elseif {[dict exists $set_sources $net]} {
            set net [dict get $set_sources $net]
        } else {
            error "eco2: [plain_name $inst] in the set decode reads [$net getName]"
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    lassign [$inst getLocation] x y
    incr fill_taken [place_new $copy $x $y 6]
    lappend added $copy
}

# A set bit that the decode reads straight from b1_request moves to b2_request's
foreach net $set_nets {
    set later [expr {[dict exists $copy_nets $net] ? [dict get $copy_nets $net] : [dict get $set_sources $net]}]
    move_loads [decode_loads $net] $later
}
note [format "set: %d cells copied onto b2_request's set bits, behind %d buffers, %d loads of %d set nets moved to the copies" \
          [dict size $copies] [llength $bit_buffers] $set_loads [llength $set_nets]]

# Patch
# The decision stage's mark, the hit way in the forms that the way nets take, and the
# bypass into b2_line_dirty come as a synthesized netlist (patch_ports, patch_cells)
# whose inputs are registers' inverted outputs and the old data of b2_line_dirty. Only
# the cells behind the outputs in use are added.
source $::env(PATCH_TCL)

set port_nets [dict create]
dict set port_nets b2_request_valid_n [inverted_output [register_bit b2_request_valid]]
dict set port_nets replay_dropped_n [inverted_output [register_bit replay_dropped]]
foreach bit {0 1} {
    dict set port_nets b2_from_n\[$bit\] [inverted_output [register_bit b2_from\[$bit\]]]
    dict set port_nets b2_op_n\[$bit\] [inverted_output [register_bit b2_request\[[expr {60 + $bit}]\]]]
}
foreach way {0 1 2 3} {
    foreach name {b2_hit b2_reserved b2_stopped b2_tag_uncorrectable b2_tag_corrected} {
        dict set port_nets ${name}_n\[$way\] [inverted_output [register_bit $name\[$way\]]]
    }
    dict set port_nets line_next_dirty\[$way\] [data_net [lindex $line_flops $way]]
}
foreach bit {0 1 2 3 4 5} {
    set earlier_net [inverted_output [register_bit b1_request\[[expr {26 + $bit}]\]]]
    dict set port_nets b2_set_n\[$bit\] [dict get $set_sources $earlier_net]
    dict set port_nets b1_set_n\[$bit\] $earlier_net
}
foreach {port direction} $patch_ports {
    if {$direction eq "input" && ![dict exists $port_nets $port]} { error "eco2: the patch's input $port is not mapped" }
}

proc net_label {name} {
    regsub -all {\[(\d+)\]} [string trim $name _] {_\1}
}

# A way net that only the decode reads, from a buffer or an inverter, keeps its driver,
# which then reads the patch, so one pin changes instead of all the loads. The others
# hand their loads in the decode to a new buffer.
proc opposite {form} {
    if {[regsub {_n\[} $form {[} plain]} { return $plain }
    regsub {\[} $form {_n[}
}

set way_sources {}
set way_modes {}
foreach net $way_nets form $way_forms {
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set source_inst [[driver $net] getInst]
    set source_inputs [inputs_of $source_inst]
    set sense 0
    if {[llength $readers] == [llength [decode_loads $net]] && [llength $source_inputs] == 1} {
        set sense [pin_sense $source_inst [[[lindex $source_inputs 0] getMTerm] getName]]
    }
    lappend way_modes [expr {$sense != 0 ? "driver" : "buffer"}]
    lappend way_sources [expr {$sense < 0 ? [opposite $form] : $form}]
}

set mark_port [expr {$mark_low ? "mark_n" : "mark"}]
set used_ports [lsort -unique [concat $mark_port $way_sources [lmap way {0 1 2 3} { expr {"line_dirty\[$way\]"} }]]]
set output_nets [dict create]
foreach port $used_ports {
    if {[lsearch -exact $patch_ports $port] < 0} { error "eco2: the patch has no output $port" }
    dict set output_nets $port [odb::dbNet_create $block status_dirty_[net_label $port]]
}

set cell_driving [dict create]
foreach cell $patch_cells {
    lassign $cell master_name name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no master $master_name" }
    foreach {pin net} $pins {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} { error "eco2: $master_name has no pin $pin" }
        if {[$mterm getIoType] eq "OUTPUT"} { dict set cell_driving $net $name }
    }
}
set kept_cells [dict create]
set wanted $used_ports
while {[llength $wanted]} {
    set net [lindex $wanted 0]
    set wanted [lrange $wanted 1 end]
    if {[dict exists $port_nets $net]} continue
    if {![dict exists $cell_driving $net]} { error "eco2: nothing in the patch drives $net" }
    set name [dict get $cell_driving $net]
    if {[dict exists $kept_cells $name]} continue
    dict set kept_cells $name 1
    foreach cell $patch_cells {
        if {[lindex $cell 1] eq $name} { lappend wanted {*}[dict values [lindex $cell 2]] }
    }
}

# Way nets
set way_readers {}
set way_buffers {}
set way_drivers {}
foreach net $way_nets mode $way_modes source $way_sources {
    set loads [decode_loads $net]
    if {$mode eq "driver"} {
        set reader [[driver $net] getInst]
        set input [lindex [inputs_of $reader] 0]
        lappend touched [$input getNet]
        $input disconnect
        $input connect [dict get $output_nets $source]
        dict set reconnected $reader 1
        lappend way_drivers $reader
    } else {
        set count [llength $loads]
        set master_name [expr {$count > 16 ? "BUFx6f_ASAP7_75t_R" : ($count > 6 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R")}]
        set index [llength $way_buffers]
        set reader [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] status_dirty_way_$index]
        set buffered [odb::dbNet_create $block status_dirty_way_net_$index]
        [$reader findITerm A] connect [dict get $output_nets $source]
        [$reader findITerm Y] connect $buffered
        incr fill_taken [place_new $reader {*}[mean_location [lmap iterm $loads { $iterm getInst }]] 4]
        move_loads $loads $buffered
        lappend added $reader
        lappend way_buffers $reader
    }
    lappend way_readers $reader
    lappend touched [dict get $output_nets $source]
}
note [format "way: %d way nets keep their driver, which now reads the patch (%s), %d hand their loads in the decode to new buffers" \
          [llength $way_drivers] [join [lmap inst $way_drivers { plain_name $inst }] {, }] [llength $way_buffers]]

# Mark and bypass
move_loads $moved_loads [dict get $output_nets $mark_port]
foreach flop $line_flops way {0 1 2 3} {
    lappend touched [data_net $flop]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [dict get $output_nets line_dirty\[$way\]]
    dict set reconnected $flop 1
    lappend touched [dict get $output_nets line_dirty\[$way\]]
}

# Patch cells stand at the mean place of the registers that they read and the loads that
# they drive, and cells between patch cells at the mean place of their neighbours
set anchors [dict create]
foreach {port net} $port_nets {
    dict set anchors $port [[[driver $net] getInst] getLocation]
}
dict set anchors $mark_port [mean_location [lmap iterm $moved_loads { $iterm getInst }]]
foreach source [lsort -unique $way_sources] {
    dict set anchors $source [mean_location [lmap reader $way_readers source_of $way_sources {
        expr {$source_of eq $source ? $reader : [continue]} }]]
}
foreach flop $line_flops way {0 1 2 3} {
    dict set anchors line_dirty\[$way\] [$flop getLocation]
}
set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach cell $patch_cells {
        lassign $cell master_name name pins
        if {![dict exists $kept_cells $name] || [dict exists $targets $name]} continue
        set places {}
        foreach net [dict values $pins] {
            if {[dict exists $anchors $net]} { lappend places [dict get $anchors $net] }
        }
        if {![llength $places]} {
            foreach other $patch_cells {
                if {![dict exists $targets [lindex $other 1]]} continue
                foreach net [dict values $pins] {
                    if {$net in [dict values [lindex $other 2]]} { lappend places [dict get $targets [lindex $other 1]]; break }
                }
            }
        }
        if {![llength $places]} continue
        set x [expr {[::tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        dict set targets $name [list $x $y]
    }
}

set patch_added 0
set patch_nets [dict create]
foreach cell $patch_cells {
    lassign $cell master_name name pins
    if {![dict exists $kept_cells $name]} continue
    if {![dict exists $targets $name]} { error "eco2: no place found for the patch's $name" }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] status_dirty_[net_label $name]]
    if {$inst eq "NULL"} { error "eco2: cannot add status_dirty_[net_label $name]" }
    foreach {pin net} $pins {
        if {[dict exists $port_nets $net]} {
            set target [dict get $port_nets $net]
        } elseif {[dict exists $output_nets $net]} {
            set target [dict get $output_nets $net]
        } else {
            if {![dict exists $patch_nets $net]} { dict set patch_nets $net [odb::dbNet_create $block status_dirty_net_[net_label $net]] }
            set target [dict get $patch_nets $net]
        }
        [$inst findITerm $pin] connect $target
        lappend touched $target
    }
    incr fill_taken [place_new $inst {*}[dict get $targets $name] 6]
    lappend added $inst
    incr patch_added
}
note [format "patch: %d of its %d cells added for the outputs %s, %d mark loads moved to %s, b2_line_dirty's 4 flops loaded from the bypass" \
          $patch_added [llength $patch_cells] [join $used_ports {, }] [llength $moved_loads] [[dict get $output_nets $mark_port] getName]]
note [format "edit: %d cells added, %d cells of the bank reconnected (%d of the mark decode), the old drivers left in place" \
          [llength $added] [dict size $reconnected] \
          [llength [lmap inst [dict keys $reconnected] { expr {[dict exists $decode_cells $inst] ? $inst : [continue]} }]]]

# Scan chains
# Each chain runs from scan_in[c] through the scan inputs to the buffer at scan_out[c].
# Port buffers and hold buffers may stand between two stages, so the next scan input is
# searched through buffers and inverters.
proc next_stage {net} {
    set nets [list $net]
    set found {}
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found $inst
            } elseif {[combinational $inst] && [llength [inputs_of $inst]] == 1 &&
                      [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set next [[output_of $inst] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    if {[llength $found] > 1} { error "eco2: [$net getName] reaches [llength $found] scan inputs" }
    return $found
}

proc chain_from {net} {
    set members {}
    set seen [dict create]
    while {1} {
        set next [next_stage $net]
        if {$next eq "" || [dict exists $seen $next]} break
        dict set seen $next 1
        lappend members $next
        set net [inverted_output $next]
    }
    return $members
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "eco2: no net on scan_in\[$chain\]" }
    lappend chains [chain_from [$port getNet]]
}
set chained [::tcl::mathop::+ {*}[lmap members $chains { llength $members }]]
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$chained != $scan_flops} { error "eco2: the chains hold $chained flops of $scan_flops" }

# Registers of the late change
set wait_flops [lmap inst [$block getInsts] {
    expr {[string match u_wait_ways.* [plain_name $inst]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
foreach inst $wait_flops {
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        error "eco2: [plain_name $inst] is a [[$inst getMaster] getName], which has no scan twin here"
    }
}

# The chain and the pair of consecutive flops to splice between: the least wire added by
# a nearest-neighbour path from the flop before, through the new flops, to the flop after
proc splice_cost {before after flops} {
    set left $flops
    set at $before
    set order {}
    set length 0
    while {[llength $left]} {
        set best ""
        foreach inst $left {
            set step [distance $at $inst]
            if {$best eq "" || $step < $best_step} { set best $inst; set best_step $step }
        }
        incr length $best_step
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set at $best
    }
    incr length [distance $at $after]
    list [expr {$length - [distance $before $after]}] $order
}

set wait_x 0
set wait_y 0
foreach inst $wait_flops {
    lassign [$inst getLocation] x y
    incr wait_x $x
    incr wait_y $y
}
set wait_x [expr {$wait_x / [llength $wait_flops]}]
set wait_y [expr {$wait_y / [llength $wait_flops]}]

# Pairs more than 40 um from the new flops' mean place are not tried
set best ""
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chains $chain]
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
        set before [lindex $members $index]
        set after [lindex $members [expr {$index + 1}]]
        lassign [$before getLocation] bx by
        if {abs($bx - $wait_x) + abs($by - $wait_y) > 40 * $dbu} continue
        lassign [splice_cost $before $after $wait_flops] cost order
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $index $order] }
    }
}
if {$best eq ""} { error "eco2: no chain passes within 40 um of the late change's registers" }
lassign $best splice_added splice_chain splice_index splice_order
set chain_members [lindex $chains $splice_chain]
set chain_before [lindex $chain_members $splice_index]
set chain_after [lindex $chain_members [expr {$splice_index + 1}]]
set new_length [expr {[llength $chain_members] + [llength $wait_flops]}]
if {$new_length > 1200} { error "eco2: chain $splice_chain would hold $new_length flops, over 1200" }
note [format "scan: chain %d (%d flops) takes the %d registers of u_wait_ways between %s and %s, %.1f um of wire added; %d flops after" \
          $splice_chain [llength $chain_members] [llength $wait_flops] [plain_name $chain_before] [plain_name $chain_after] \
          [expr {$splice_added / double($dbu)}] $new_length]

# Clock domain: the new flops must share the chain's clock
set chain_clock [lmap clock [get_property [get_pins [plain_name $chain_before]/CLK] clocks] { get_name $clock }]
foreach inst $wait_flops {
    set clocks [lmap clock [get_property [get_pins [plain_name $inst]/CLK] clocks] { get_name $clock }]
    if {$clocks ne $chain_clock} { error "eco2: [plain_name $inst] is clocked by '$clocks', the chain by '$chain_clock'" }
}

# Scan enable of the nearest scan flop outside the late change
proc nearest_scan_enable {inst} {
    set best ""
    foreach other $::chain_members_all {
        set step [distance $inst $other]
        if {$best eq "" || $step < $best_step} { set best $other; set best_step $step }
    }
    [$best findITerm SE] getNet
}
set chain_members_all [concat {*}$chains]

# Swap
# The new flop keeps the name and the D, CLK and QN nets. Its old place is freed and the
# wider scan flop takes the nearest run of free sites, its old place first.
set swapped {}
set enable_nets [dict create]
foreach inst $splice_order {
    set name [$inst getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set enable [nearest_scan_enable $inst]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box xMax] [$box yMin]] old_x0 old_x1 old_y
    free_space $old_x0 $old_x1 $old_y [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net eq "NULL"} { error "eco2: $name has nothing on $pin" }
        [$scan findITerm $pin] connect $net
        lappend touched $net
    }
    [$scan findITerm SE] connect $enable
    dict incr enable_nets [$enable getName]
    lappend touched $enable
    incr fill_taken [place_new $scan [expr {($old_x0 + $old_x1) / 2 - [$master getWidth] / 2}] $old_y 10]
    lappend swapped $scan
    lassign [$scan getLocation] new_x new_y
    note [format "swap: %s to %s, at %.3f %.3f um (%.3f %.3f before), enable from %s" [plain_name $scan] [$master getName] \
              [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [expr {$old_x0 / double($dbu)}] [expr {$old_y / double($dbu)}] \
              [$enable getName]]
}

# Splice: what fed the flop after feeds the first new flop, so buffers between the two
# old stages stay on the way, and the last new flop feeds the flop after
set after_input [$chain_after findITerm SI]
set previous [$after_input getNet]
foreach inst $swapped {
    [$inst findITerm SI] connect $previous
    lappend touched $previous
    set previous [inverted_output $inst]
}
$after_input disconnect
$after_input connect $previous
lappend touched $previous
set chains [lreplace $chains $splice_chain $splice_chain [chain_from [[$block findBTerm "scan_in\[$splice_chain\]"] getNet]]]
if {[llength [lindex $chains $splice_chain]] != $new_length} {
    error "eco2: chain $splice_chain holds [llength [lindex $chains $splice_chain]] flops after the splice, not $new_length"
}

# The scan enable's buffers must keep within their limits with the new loads
foreach {net_name count} $enable_nets {
    set enable_driver [[driver [$block findNet $net_name]] getInst]
    note [format "scan enable: %d new loads on %s, driven by %s (%s), %d loads in all" $count $net_name \
              [plain_name $enable_driver] [[$enable_driver getMaster] getName] [expr {[llength [[$block findNet $net_name] getITerms]] - 1}]]
}

# Hold of the new scan paths, with wires estimated from placement. Scan enable is free in
# this session, so the scan inputs are timed as in shift mode.
estimate_parasitics -placement
set scan_readers [concat $swapped [list $chain_after]]
set scan_pins [get_pins [lmap inst $scan_readers { expr {"[plain_name $inst]/SI"} }]]
set hold_corner [lindex $timing_corners end]
set hold_buffers 0
foreach reader $scan_readers {
    set slack [worst_path_slack $hold_corner min -to [get_pins "[plain_name $reader]/SI"]]
    if {$slack eq "none"} { error "eco2: no hold check at [plain_name $reader]/SI" }
    if {$slack >= 10} continue
    # A buffer beside the reading flop adds about 15 ps at FF
    set iterm [$reader findITerm SI]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] status_dirty_scan_hold_$hold_buffers]
    set delayed [odb::dbNet_create $block status_dirty_scan_hold_net_$hold_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    lassign [$reader getLocation] reader_x reader_y
    incr fill_taken [place_new $buffer $reader_x $reader_y 6]
    lappend touched $delayed
    lappend added $buffer
    incr hold_buffers
    note [format "hold: %s/SI at %s ps by estimate, buffer %s added" [plain_name $reader] $slack [plain_name $buffer]]
}
note [format "hold at %s of the %d new scan paths, wires estimated: %d buffers added" $hold_corner [llength $scan_pins] $hold_buffers]

# Power pins and the leftover gaps
global_connect
set fill_cells {}
foreach flavour $thresholds {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement
note "placement: [llength $added] cells added, [llength $swapped] flops swapped, $fill_taken fill cells taken out"

# Wires of the nets whose pins changed are routed again
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets routed again: [llength $touched] ([join [lsort [lmap net $touched { $net getName }]] {, }])"
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/6_eco2_drc.rpt \
    -droute_end_iter 64 -verbose 1

# Supplies
check_power_grid -net VDD
check_power_grid -net VSS


# Timing after the change
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set channel [open $paths_file a]
puts $channel "\nAfter the change, into the dirty bits"
close $channel
report_checks -to $dirty_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
set channel [open $paths_file a]
puts $channel "\nAfter the change, into b2_line_dirty"
close $channel
report_checks -to $line_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
set channel [open $paths_file a]
puts $channel "\nAfter the change, hold into the dirty bits and b2_line_dirty at $hold_corner"
close $channel
report_checks -to [concat $dirty_pins $line_pins] -path_delay min -corner $hold_corner -fields {fanout cap slew} -digits 1 >> $paths_file
set channel [open $paths_file a]
puts $channel "\nAfter the change, hold of the new scan paths at $hold_corner"
close $channel
report_checks -to $scan_pins -path_delay min -corner $hold_corner -fields {fanout cap slew} -digits 1 >> $paths_file

set mark_net [dict get $output_nets $mark_port]
foreach timing_corner $timing_corners {
    note [format "corner %s, setup slack into the dirty bits: %s ps before, %s ps after" $timing_corner \
              [dict get $figures $timing_corner dirty_before] [worst_path_slack $timing_corner max -to $dirty_pins]]
    note [format "corner %s, setup slack into b2_line_dirty: %s ps before, %s ps after" $timing_corner \
              [dict get $figures $timing_corner line_before] [worst_path_slack $timing_corner max -to $line_pins]]
    note [format "corner %s, setup slack at the new mark net %s: %s ps" $timing_corner \
              [$mark_net getName] [net_slack $timing_corner $mark_net]]
    note [format "corner %s, hold slack into the dirty bits: %s ps before, %s ps after; into b2_line_dirty: %s ps before, %s ps after" \
              $timing_corner [dict get $figures $timing_corner dirty_hold_before] [worst_path_slack $timing_corner min -to $dirty_pins] \
              [dict get $figures $timing_corner line_hold_before] [worst_path_slack $timing_corner min -to $line_pins]]
    note [format "corner %s, worst setup slack: %.1f ps before, %.1f ps after" $timing_corner \
              [dict get $figures $timing_corner setup_before] [worst_slack -max -corner $timing_corner]]
    note [format "corner %s, worst hold slack: %.1f ps before, %.1f ps after" $timing_corner \
              [dict get $figures $timing_corner hold_before] [worst_slack -min -corner $timing_corner]]
}
set scan_hold {}
foreach pin $scan_pins { lappend scan_hold [worst_path_slack $hold_corner min -to $pin] }
note [format "corner %s, hold slack of the new scan paths, routed: worst %s ps (%s)" $hold_corner \
          [tcl::mathfunc::min {*}$scan_hold] [join $scan_hold " "]]

# Violations left by the router stop the stage before the final database is written
set violations 0
set channel [open $reports/6_eco2_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $channel
note "detailed route: $violations violations left"
close $summary
if {$violations > 0} {
    error "eco2: detailed route left $violations violations, see $reports/6_eco2_drc.rpt"
}
if {[tcl::mathfunc::min {*}$scan_hold] < 0} {
    error "eco2: a new scan path misses hold at $hold_corner, see $paths_file"
}

write_db $final/dir_bank.odb
write_def $final/dir_bank.def
write_verilog $final/dir_bank.v
