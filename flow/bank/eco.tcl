# Late change to victim choice: an ECO on the frozen, routed bank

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

set request_valid [lindex [registers_named b1_request_valid] 0]

# Park
# Synthesis renames every gate and net, so park is found by structure around registers
# that keep their names. The decision stage's valid bit reaches its own D only through park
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

note [format "park: net %s, active %s, %d copies" [$park getName] [expr {$park_high ? "high" : "low"}] [expr {[llength $park_copies] / 2}]]

# Patch of victim choice
# The skip's logic comes as a synthesized netlist (patch_ports, patch_cells), whose inputs
# are registers' inverted outputs, the tag compare, park and the tag macros' enables. Its
# outputs take over the data inputs of b2_reserved's flops.
source $::env(PATCH_TCL)

proc register_bit {name} {
    if {![info exists ::register_bits]} {
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] isSequential]} {
                set ::register_bits([regsub {\$.*} [plain_name $inst] {}]) $inst
            }
        }
    }
    if {![info exists ::register_bits($name)]} { error "eco: no register $name" }
    return $::register_bits($name)
}

proc inverted_output {name} {
    set iterm [[register_bit $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name has no inverted output in use" }
    $iterm getNet
}

# Park, active high, the copy that arrives first
set patch_park ""
foreach {net high} $park_copies {
    if {!$high} continue
    set arrival [get_property [driving_pin $net] arrival_max]
    if {$patch_park eq "" || $arrival < $patch_park_arrival} {
        set patch_park $net
        set patch_park_arrival $arrival
    }
}
if {$patch_park eq ""} { error "eco: no copy of park that is active high" }
note [format "park for the patch: net %s, driven by %s at %.1f %.1f um, arriving at %.1f ps" [$patch_park getName] \
          [plain_name [[driver $patch_park] getInst]] {*}[location [[driver $patch_park] getInst]] $patch_park_arrival]

# A request's read enables tag macro 0 without a write
set tag_macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {g_tag\[0\].*} [plain_name $inst]]} { set tag_macro $inst }
}
if {$tag_macro eq ""} { error "eco: no tag macro of way 0" }

set port_nets [dict create]
dict set port_nets reset_n_n [inverted_output reset_n]
dict set port_nets park $patch_park
dict set port_nets tag_ce [[$tag_macro findITerm ce_in] getNet]
dict set port_nets tag_we [[$tag_macro findITerm we_in] getNet]
dict set port_nets b1_request_valid_n [inverted_output b1_request_valid]
dict set port_nets b2_request_valid_n [inverted_output b2_request_valid]
foreach bit {0 1} {
    dict set port_nets b1_from_n\[$bit\] [inverted_output b1_from\[$bit\]]
    dict set port_nets replay_way_n\[$bit\] [inverted_output replay_way\[$bit\]]
    dict set port_nets b2_from_n\[$bit\] [inverted_output b2_from\[$bit\]]
    dict set port_nets b2_op_n\[$bit\] [inverted_output b2_request\[[expr {60 + $bit}]\]]
    dict set port_nets queue_count_n\[$bit\] [inverted_output u_retry_queue.count\[$bit\]]
}
# The set is bits 31:26 of a request
for {set bit 0} {$bit < 6} {incr bit} {
    dict set port_nets b1_set_n\[$bit\] [inverted_output b1_request\[[expr {26 + $bit}]\]]
    dict set port_nets queue_set_n\[$bit\] [inverted_output u_retry_queue.entry\[1\]\[[expr {26 + $bit}]\]]
    dict set port_nets queue_set_n\[[expr {6 + $bit}]\] [inverted_output u_retry_queue.entry\[2\]\[[expr {26 + $bit}]\]]
}
set reserved_flops [lmap way {0 1 2 3} { register_bit b2_reserved\[$way\] }]
dict set port_nets replay_active_n [inverted_output replay_active]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set port_nets replay_entry_n\[$bit\] [inverted_output replay_entry\[$bit\]]
}
for {set entry 0} {$entry < 8} {incr entry} {
    dict set port_nets b2_match_n\[$entry\] [inverted_output b2_match\[$entry\]]
    dict set port_nets miss_valid_n\[$entry\] [inverted_output u_miss_table.valid\[$entry\]]
}
for {set way 0} {$way < 4} {incr way} {
    dict set port_nets b2_reserved_n\[$way\] [inverted_output b2_reserved\[$way\]]
    dict set port_nets reserved_next\[$way\] [data_net [lindex $reserved_flops $way]]
    dict set port_nets b2_hit_n\[$way\] [inverted_output b2_hit\[$way\]]
    dict set port_nets b2_tag_corrected_n\[$way\] [inverted_output b2_tag_corrected\[$way\]]
    dict set port_nets b1_hit\[$way\] [data_net [register_bit b2_hit\[$way\]]]
}
foreach {port direction} $patch_ports {
    if {$port eq "clk" || [string match {reserved_barred*} $port]} continue
    if {![dict exists $port_nets $port]} { error "eco: the patch's port $port is not mapped" }
}

# Timing before the change, through the nets that the patch takes over
set paths_file $reports/6_eco_paths.txt
set channel [open $paths_file w]
puts $channel "Before the change, corner $corner"
close $channel
set reserved_pins [get_pins [lmap flop $reserved_flops { expr {"[plain_name $flop]/D"} }]]
report_checks -to $reserved_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
set reserved_before [get_property [lindex [find_timing_paths -to $reserved_pins -path_delay max] 0] slack]
set hold_before [worst_slack -min]

# Setup slack at every net that the patch reads, before and after, so that a tap's
# load on an existing path shows
set tapped_before [dict create]
dict for {port net} $port_nets {
    dict set tapped_before $port [get_property [driving_pin $net] slack_max]
}

# Room beside the tag column: from 1 to 16 um east of it, over its height
set tag_box ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match {g_tag*} [plain_name $inst]]} continue
    set box [$inst getBBox]
    if {$tag_box eq ""} {
        set tag_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $tag_box x0 y0 x1 y1
        set tag_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
lassign $tag_box tag_x0 tag_y0 tag_x1 tag_y1
set room [list [expr {$tag_x1 + 1 * $dbu}] $tag_y0 [expr {$tag_x1 + 16 * $dbu}] $tag_y1]
note [format "room for the patch: %.1f to %.1f um east, %.1f to %.1f um north" \
          {*}[lmap value [list [lindex $room 0] [lindex $room 2] [lindex $room 1] [lindex $room 3]] { expr {$value / double($dbu)} }]]

# Targets
# A cell stands at the mean place of the cells that its nets already reach, kept inside
# the room. The gates that drive victim choice, and the registers that only feed them,
# stand beside b2_reserved's flops instead, so that the decision stage keeps its path
# length. Cells that only meet other patch cells take the mean place of those.
proc net_place {net} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
        incr count
    }
    expr {$count ? [list [expr {$xs / $count}] [expr {$ys / $count}]] : ""}
}

proc mean_place {places} {
    list [expr {[::tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}] \
         [expr {[::tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
}

proc clamp {value low high} { expr {min(max($value, $low), $high)} }

proc around {x y reach} {
    set reach [expr {$reach * $::dbu}]
    list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
}

proc into_room {place} {
    lassign $place x y
    list [clamp $x [lindex $::room 0] [lindex $::room 2]] [clamp $y [lindex $::room 1] [lindex $::room 3]]
}

set cell_nets [dict create]
set output_stage [dict create]
foreach cell $patch_cells {
    lassign $cell master name pins
    dict set cell_nets $name [dict values $pins]
    if {[lsearch -glob [dict values $pins] {reserved_barred*}] >= 0} { dict set output_stage $name 1 }
}
foreach cell $patch_cells {
    lassign $cell master name pins
    if {![[[ord::get_db] findMaster $master] isSequential]} continue
    foreach {pin net} $pins {
        if {$pin ne "QN" && $pin ne "Q"} continue
        set readers [lmap other [dict keys $cell_nets] { expr {$other ne $name && $net in [dict get $cell_nets $other] ? $other : [continue]} }]
        if {[llength $readers] && [llength [lmap other $readers { expr {[dict exists $output_stage $other] ? [continue] : $other} }]] == 0} {
            dict set output_stage $name 1
        }
    }
}

set targets [dict create]
set boxes [dict create]
foreach cell $patch_cells {
    lassign $cell master name pins
    set places {}
    foreach net [dict get $cell_nets $name] {
        if {[regexp {^reserved_barred\[(\d)\]$} $net -> way]} {
            lappend places [list {*}[[lindex $reserved_flops $way] getLocation]]
        } elseif {[dict exists $port_nets $net] && $net ne "clk"} {
            set place [net_place [dict get $port_nets $net]]
            if {$place ne ""} { lappend places $place }
        }
    }
    if {![llength $places]} continue
    if {[dict exists $output_stage $name]} {
        dict set targets $name [mean_place $places]
        dict set boxes $name [around {*}[mean_place $places] 8]
    } else {
        dict set targets $name [into_room [mean_place $places]]
        dict set boxes $name $room
    }
}
foreach name [dict keys $output_stage] {
    if {[dict exists $targets $name]} continue
    foreach other [dict keys $output_stage] {
        if {[dict exists $targets $other]} {
            dict set targets $name [dict get $targets $other]
            dict set boxes $name [dict get $boxes $other]
            break
        }
    }
}
set anchored [dict keys $targets]
for {set round 0} {$round < 4} {incr round} {
    foreach cell $patch_cells {
        set name [lindex $cell 1]
        if {$name in $anchored} continue
        set places {}
        foreach other [dict keys $targets] {
            if {$other eq $name} continue
            foreach net [dict get $cell_nets $name] {
                if {[string match _* $net] && $net in [dict get $cell_nets $other]} { lappend places [dict get $targets $other]; break }
            }
        }
        if {[llength $places]} {
            dict set targets $name [into_room [mean_place $places]]
            dict set boxes $name $room
        }
    }
}

set original_nets $port_nets

# Taps
# An input whose driver stands far from the cells that read it, and whose paths have
# less than 250 ps of setup slack, is taken through a buffer beside that driver, so that
# the long wire to the room loads only the buffer.
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set taps {}
dict for {port net} $port_nets {
    set readers [lmap cell $patch_cells { expr {$port in [dict values [lindex $cell 2]] ? [dict get $targets [lindex $cell 1]] : [continue]} }]
    if {![llength $readers]} continue
    set source [[driver $net] getInst]
    lassign [$source getLocation] sx sy
    lassign [mean_place $readers] rx ry
    if {abs($sx - $rx) + abs($sy - $ry) < 12 * $dbu} continue
    if {[get_property [driving_pin $net] slack_max] > 250} continue
    lappend taps $port $net $sx $sy
}
# Fill cells give way: for each new cell the nearest run of abutting fill cells in one
# row of its box that is wide enough is taken out, and the cell stands at its start
proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

set rows [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
}

proc take_room {width x y box} {
    lassign $box bx0 by0 bx1 by1
    set best ""
    dict for {row fills} $::rows {
        if {$row < $by0 || $row > $by1} continue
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
            set cost [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $first $last]
            }
        }
    }
    if {$best eq ""} { error "eco: no run of fill cells $width dbu wide left in $box" }
    lassign $best cost row first last
    set fills [dict get $::rows $row]
    set taken [lrange $fills $first $last]
    dict set ::rows $row [lreplace $fills $first $last]
    set orient [[lindex $taken 0 2] getOrient]
    set start [lindex $taken 0 0]
    foreach fill $taken { odb::dbInst_destroy [lindex $fill 2] }
    list $start $row $orient [llength $taken]
}

# Edit
global_route -start_incremental

set touched {}

# The flops of b2_reserved take their data from the patch, which reads the old data nets
for {set way 0} {$way < 4} {incr way} {
    set flop [lindex $reserved_flops $way]
    set new [odb::dbNet_create $block late_change_reserved_$way]
    set old [data_net $flop]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new
    dict set port_nets reserved_barred\[$way\] $new
    lappend touched $old $new
}

# Clock of the new flops: one leaf of the bank's gated clock for all of them, the one whose
# driver stands nearest their mean place, so that the short paths between them see no skew
set leaf_pattern [regsub {^clknet_leaf_\d+_} [[[[register_bit b2_reserved\[0\]] findITerm CLK] getNet] getName] {}]
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_$leaf_pattern [$net getName]]} { lappend leaves $net }
}
if {![llength $leaves]} { error "eco: no leaf of the clock named *_$leaf_pattern" }
set flop_places [lmap cell $patch_cells {
    expr {[[[ord::get_db] findMaster [lindex $cell 0]] isSequential] ? [dict get $targets [lindex $cell 1]] : [continue]}
}]
lassign [mean_place $flop_places] fx fy
set leaf ""
foreach candidate $leaves {
    lassign [[[driver $candidate] getInst] getLocation] cx cy
    set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
    if {$leaf eq "" || $distance < $leaf_distance} { set leaf $candidate; set leaf_distance $distance }
}
note [format "clock of the %d new flops: %s, driven at %.1f um from their mean place" \
          [llength $flop_places] [$leaf getName] [expr {$leaf_distance / double($dbu)}]]

set added 0
set fill_taken 0
set tap_index 0
foreach {port net sx sy} $taps {
    set tap [odb::dbInst_create $block $tap_master late_change_tap_$tap_index]
    lassign [take_room [$tap_master getWidth] $sx $sy [around $sx $sy 6]] x y orient taken
    incr fill_taken $taken
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set tapped [odb::dbNet_create $block late_change_tap_net_$tap_index]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tapped
    dict set port_nets $port $tapped
    lappend touched $net $tapped
    incr tap_index
    incr added
}
set new_nets [dict create]
foreach cell $patch_cells {
    lassign $cell master_name name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {![dict exists $targets $name]} { error "eco: no place found for $name" }
    # Registers keep their synthesized names, with the database's escaped brackets
    set inst_name [expr {[string match u_wait_ways.* $name] ? [string map {[ \\[ ] \\]} $name] : "late_change_$name"}]
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} { error "eco: cannot create $inst_name" }
    lassign [take_room [$master getWidth] {*}[dict get $targets $name] [dict get $boxes $name]] x y orient taken
    incr fill_taken $taken
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        if {$net eq "clk"} {
            $iterm connect $leaf
            lappend touched $leaf
        } elseif {[dict exists $port_nets $net]} {
            $iterm connect [dict get $port_nets $net]
            lappend touched [dict get $port_nets $net]
        } else {
            if {![dict exists $new_nets $net]} {
                dict set new_nets $net [odb::dbNet_create $block late_change_net_[string trim $net _]]
            }
            $iterm connect [dict get $new_nets $net]
        }
    }
    incr added
}
dict for {name net} $new_nets { lappend touched $net }
note [format "patch: %d cells added (%d of them buffers at taps, %d beside b2_reserved), %d fill cells taken out for them, %d clock leaves" \
          $added $tap_index [dict size $output_stage] $fill_taken [llength [lsort -unique [lmap net $touched { expr {[string match clknet_* [$net getName]] ? $net : [continue]} }]]]]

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

# Wires of the nets whose pins changed are routed again
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets routed again: [llength $touched]"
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
report_checks -to $reserved_pins -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
report_checks -to [get_pins -of_objects [get_cells u_wait_ways.*] -filter "direction == input"] -path_delay max \
    -fields {fanout cap slew} -digits 1 >> $paths_file
report_checks -to [get_pins -of_objects [get_cells u_wait_ways.*] -filter "direction == input"] -path_delay min \
    -fields {fanout cap slew} -digits 1 >> $paths_file
set worst_drop 0.0
set dropped {}
dict for {port before} $tapped_before {
    set after [get_property [driving_pin [dict get $original_nets $port]] slack_max]
    set drop [expr {$before - $after}]
    if {$drop > $worst_drop} { set worst_drop $drop; set worst_port $port }
    if {$drop > 10} { lappend dropped [format "%s %.1f to %.1f" $port $before $after] }
}
note [format "corner %s, setup slack at the %d nets that the patch reads: largest drop %.1f ps%s" $corner \
          [dict size $tapped_before] $worst_drop [expr {$worst_drop > 0 ? " ($worst_port)" : ""}]]
if {[llength $dropped]} { note "nets that lost more than 10 ps: [join $dropped {, }]" }
set reserved_after [get_property [lindex [find_timing_paths -to $reserved_pins -path_delay max] 0] slack]
note [format "corner %s, setup slack into b2_reserved: %.1f ps before, %.1f ps after" $corner $reserved_before $reserved_after]
note [format "corner %s, worst setup slack: %.1f ps before, %.1f ps after" $corner $worst_before [worst_slack -max]]
note [format "corner %s, worst hold slack: %.1f ps before, %.1f ps after" $corner $hold_before [worst_slack -min]]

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
