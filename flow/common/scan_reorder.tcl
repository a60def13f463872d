# Scan chains ordered by clock leaf, once the tree is built
#
# The chains are stitched by location before the tree exists, so neighbours in a chain
# often hang on different leaves, and the skew between leaves makes the short QN to SI
# hop a hold miss. Within each chain, this groups the flops by the net on their clock
# pin, puts the groups in the order the chain already visits them, and walks each group
# nearest-first. Every chain keeps its flops and its ends; the new links are direct
# QN to SI, so a chain's polarity changes only where an old link had an odd number of
# inverters (counted in the report). Buffers and inverters that served only the old
# scan links are removed.
#
# reorder_scan_chains report_file

# Buffers and the inverter pairs that timing repair puts in. Synthesis may also invert a
# flop's QN with a clock inverter (CKINVDC), which then serves the scan link too.
proc scan_is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_is_flop {inst} {
  string match {SDFH*} [[$inst getMaster] getName]
}

proc scan_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# The flop whose QN reaches this SI through buffers, or "port" at a chain's start; the
# inverters on the way are counted in ::scan_inversions
proc scan_predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { error "scan_reorder: [$flop getName]/SI is not connected" }
    if {[scan_port $net scan_in]} { return port }
    if {[llength [$net getBTerms]]} { error "scan_reorder: [$flop getName]/SI comes from a port other than scan_in" }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { error "scan_reorder: nothing drives [$net getName]" }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      dict set ::scan_inversions [$flop getName] $inversions
      return $inst
    }
    if {![scan_is_buffer $inst]} {
      error "scan_reorder: [$flop getName]/SI is driven through [$inst getName], not a buffer or inverter"
    }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_reorder: no start found behind [$flop getName]/SI"
}

# Whether a net reaches a scan_in or scan_out port
proc scan_port {net kind} {
  foreach bterm [$net getBTerms] {
    if {[string match "${kind}\\\[*" [$bterm getName]]} { return 1 }
  }
  return 0
}

# The pin or port that takes a chain's scan output off its last QN tree. The QN net
# also feeds functional logic, possibly through the same buffers, so we climb from the
# scan_out port only through buffers whose net has no other load.
proc scan_tail_load {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  set port NULL
  for {set depth 0} {$depth < 4096 && [llength $pending] && $port eq "NULL"} {incr depth} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { set port $bterm }
    }
    foreach next [$current getITerms] {
      if {![$next isOutputSignal] && [scan_is_buffer [$next getInst]]} {
        lappend pending [[scan_output [$next getInst]] getNet]
      }
    }
  }
  if {$port eq "NULL"} { error "scan_reorder: no scan output found behind [$flop getName]" }

  set load $port
  set kind bterm
  set net [$port getNet]
  while {1} {
    set loads [expr {[llength [$net getBTerms]] + [llength [lsearch -all -not -exact \
      [lmap term [$net getITerms] { $term isOutputSignal }] 1]]}]
    if {$loads != 1} break
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} break
    set load [[$driver getInst] findITerm A]
    set kind iterm
    set net [$load getNet]
  }
  return [list $kind $load]
}

# Logical source of every functional input and output port: the driver found behind
# any buffers and inverters, with the number of inversions. Scan inputs and scan
# outputs are left out, since those are what the reorder changes.
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} { return "open" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "[$bterm getName] $inversions" }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return "undriven" }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} { return "[$inst getName]/[[$driver getMTerm] getName] $inversions" }
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

proc scan_functional_sources {} {
  set block [ord::get_db_block]
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_buffer $inst]} continue
    set flop [scan_is_flop $inst]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] || ($flop && [[$term getMTerm] getName] eq "SI")} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set sources "[$inst getName]/[[$term getMTerm] getName]" [scan_source $net]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match {scan_out\[*} [$bterm getName]]} continue
    dict set sources [$bterm getName] [scan_source [$bterm getNet]]
  }
  return $sources
}

proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc reorder_scan_chains {report_file} {
  set block [ord::get_db_block]

  # Chains as stitched
  set ::scan_inversions [dict create]
  set successor [dict create]
  set heads {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    set previous [scan_predecessor $inst]
    if {$previous eq "port"} {
      lappend heads $inst
    } else {
      if {[dict exists $successor [$previous getName]]} {
        error "scan_reorder: [$previous getName] feeds two scan inputs"
      }
      dict set successor [$previous getName] $inst
    }
  }

  set functional_before [scan_functional_sources]

  set report [open $report_file w]
  set old_links 0
  set new_links 0
  set removed 0
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $successor [[lindex $chain end] getName]]} {
      lappend chain [dict get $successor [[lindex $chain end] getName]]
    }

    # Groups by clock net, in the order of their mean place in the chain
    set groups [dict create]
    set index 0
    foreach flop $chain {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
      incr index
    }
    set keyed {}
    dict for {clock members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members { lindex $member 1 }]]
    }

    # Nearest-first walk within each group
    set order {}
    set last $head
    foreach entry [lsort -real -index 0 $keyed] {
      set left [lindex $entry 1]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          set distance [scan_distance $last [lindex $left $i]]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set last [lindex $left $best]
        lappend order $last
        set left [lreplace $left $best $best]
      }
    }

    # Count leaf changes along the chain, before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]} { incr before }
      if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} { incr after }
    }

    # Stitch again
    set head_net [[$head findITerm SI] getNet]
    lassign [scan_tail_load [lindex $chain end]] tail_kind tail_load
    set old_nets [lmap flop $chain { [$flop findITerm SI] getNet }]
    foreach flop $chain { [$flop findITerm SI] disconnect }
    $tail_load disconnect
    set previous $head_net
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail_load connect $previous

    # Buffers left driving nothing
    set pending $old_nets
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[llength [$net getBTerms]]} continue
      set loads 0
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term } else { incr loads }
      }
      if {$loads || $driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} continue
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend pending $input }
    }

    set odd 0
    foreach flop $chain {
      if {[dict exists $::scan_inversions [$flop getName]] && [dict get $::scan_inversions [$flop getName]] % 2} { incr odd }
    }
    incr old_links $before
    incr new_links $after
    puts $report [format "%s: %d flops, %d clock nets, leaf changes %d before, %d after, %d old links inverted" \
      [[lindex $order 0] getName] [llength $order] [dict size $groups] $before $after $odd]
  }
  puts $report "all chains: leaf changes $old_links before, $new_links after; $removed buffers removed"
  close $report

  # Nothing but scan links may have changed
  set functional_after [scan_functional_sources]
  set changed 0
  dict for {pin source} $functional_before {
    if {![dict exists $functional_after $pin] || [dict get $functional_after $pin] ne $source} {
      if {$changed < 10} { puts "scan_reorder: $pin had source '$source'" }
      incr changed
    }
  }
  if {$changed || [dict size $functional_after] != [dict size $functional_before]} {
    error "scan_reorder: $changed functional inputs lost their source"
  }
  puts "scan_reorder: [llength $heads] chains, leaf changes $old_links before, $new_links after, $removed buffers removed"
}
