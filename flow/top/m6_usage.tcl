# M6 use over the banks, from the router's guides and congestion report
#
# Every horizontal M6 guide over a bank is one track taken along its length. Demand is
# their summed length, and capacity the bank's M6 tracks times its width. A net counts
# as crossing when its guides over the bank add up to nine tenths of its width. Over a
# bank M6 is the only horizontal layer, so the router's horizontal overflow there is
# M6 overflow.
proc m6_guides {file} {
  set guides {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
      lappend guides [list $net {*}[lrange $line 0 3]]
    }
  }
  close $channel
  return $guides
}

proc horizontal_overflow {file} {
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      set horizontal [string match "*Horizontal*" $line]
    } elseif {[regexp {congestion:(\d+)} $line -> overflow]} {
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      if {$horizontal} { lappend found [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $overflow] }
    }
  }
  close $channel
  return $found
}

proc total_overflow {file} {
  set total 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> overflow]} { incr total $overflow }
  }
  close $channel
  return $total
}

proc report_m6_usage {guide_file congestion_file report_file} {
  set guides [m6_guides $guide_file]
  set overflows {}
  set total 0
  if {[file exists $congestion_file]} {
    set overflows [horizontal_overflow $congestion_file]
    set total [total_overflow $congestion_file]
  }
  set pitch [[[ord::get_db_tech] findLayer M6] getPitchY]
  set report [open $report_file w]
  puts $report [format "%-8s %7s %9s %7s %7s %9s %9s" bank tracks demand usage worst crossing overflow]
  foreach name {u_bank1 u_bank3 u_bank0 u_bank2} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set tracks [expr {([$box yMax] - [$box yMin]) / $pitch}]
    set bands 8
    set band_height [expr {([$box yMax] - [$box yMin]) / $bands}]
    set band_demand [lrepeat $bands 0]
    set demand 0
    set per_net {}
    foreach guide $guides {
      lassign $guide net x1 y1 x2 y2
      set centre [expr {($y1 + $y2) / 2}]
      if {$centre <= [$box yMin] || $centre >= [$box yMax]} continue
      set overlap [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      if {$overlap <= 0} continue
      incr demand $overlap
      set band [expr {min($bands - 1, ($centre - [$box yMin]) / $band_height)}]
      lset band_demand $band [expr {[lindex $band_demand $band] + $overlap}]
      dict incr per_net $net $overlap
    }
    set crossing [llength [lmap {net length} $per_net { if {$length < 0.9 * $width} continue; set net }]]
    set overflow 0
    foreach entry $overflows {
      lassign [lmap value $entry { expr {$value} }] x y count
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr overflow $count
      }
    }
    set usage [expr {100.0 * $demand / ($tracks * $width)}]
    set worst [expr {100.0 * [tcl::mathfunc::max {*}$band_demand] * $bands / ($tracks * $width)}]
    puts $report [format "%-8s %7d %9.0f %6.1f%% %6.1f%% %9d %9d" $name $tracks \
      [ord::dbu_to_microns $demand] $usage $worst $crossing $overflow]
  }
  puts $report "whole die: $total tracks short in the router's congestion report"
  puts $report "demand: um of M6 guides; usage: over the bank and in its fullest eighth of height;"
  puts $report "overflow: tracks short in the router's horizontal congestion report over the bank"
  close $report
}
