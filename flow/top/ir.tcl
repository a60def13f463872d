# dir_top static IR drop with each bank's current spread over the top's grid
#
# A hardened bank is one instance to the power solver, so its whole current is drawn at
# a single node in its centre, and the drop there is that of a 65 mA point load through
# the bank's thin M5 pin straps. Here the bank instances draw nothing; instead a small
# sink at the foot of each via stack where the top's grid lands on the bank's M5 straps
# draws an equal share of the bank's power from its sign-off run. The drop at those
# sinks is the top's share of the budget, stacks included; the bank's own drop, from its
# own run, comes on top of it.
#
# Sources are the bump points of the sign-off configuration (a square of 1.6 um each).
# Standard cells take their power at TT with the workload-free activity below.

set results $::env(RESULTS_DIR)
set reports $results/reports
read_db $results/final/dir_top.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(SDC_FILE)
set_power_activity -input -activity 0.2
set_power_activity -input_port core_clk -activity 2.0
set_power_activity -input_port ring_clk -activity 2.0

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set volts 0.7

# Layer resistances from the platform's wire values (kohm per um at the layer's width, and
# kohm per cut); M8 and M9 have none there and are taken as M7.
set channel [open $platform/setRC.tcl]
set sheet [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+([0-9.eE+-]+)} $line -> layer value]} {
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    dict set sheet $layer [expr {$value * 1000.0 * $width}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+([0-9.eE+-]+)} $line -> layer value]} {
    dict set sheet $layer [expr {$value * 1000.0}]
  }
}
close $channel
foreach layer {M8 M9} { dict set sheet $layer [dict get $sheet M7] }
foreach via {V7 V8} { if {![dict exists $sheet $via]} { dict set sheet $via [dict get $sheet V6] } }
dict for {layer ohms} $sheet { [$tech findLayer $layer] setResistance $ohms }
puts "ir: sheet and cut resistances $sheet"

# Bank power from its sign-off record
# A level whose first full sign-off has not yet recorded the bank's power is given the
# figure in BANK_POWER_MW, and the log says so.
set record dir_bank
if {[info exists ::env(BANK_RECORD)]} { set record $::env(BANK_RECORD) }
set bank_mw ""
if {[info exists ::env(BANK_POWER_MW)]} {
  set bank_mw $::env(BANK_POWER_MW)
  if {![string is double -strict $bank_mw] || $bank_mw <= 0} { error "ir: BANK_POWER_MW '$bank_mw' is not a power in mW" }
  puts "ir: bank power $bank_mw mW from BANK_POWER_MW, not from the $record row of runs/signoff.csv"
} else {
  set channel [open runs/signoff.csv]
  while {[gets $channel line] >= 0} {
    if {[regexp "^$record,power_mw,(\[0-9.\]+)" $line -> value]} { set bank_mw $value }
  }
  close $channel
  if {$bank_mw eq ""} { error "ir: no $record power_mw in runs/signoff.csv" }
}

# Bump points of one net from the sign-off configuration's generated block
proc bump_points {toml net} {
  set points {}
  set inside 0
  set channel [open $toml]
  while {[gets $channel line] >= 0} {
    if {[regexp "^sources\\.$net = \\\[" $line]} { set inside 1; continue }
    if {$inside && [regexp {^\]} $line]} break
    if {$inside && [regexp {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> x y]} { lappend points [list $x $y] }
  }
  close $channel
  if {![llength $points]} { error "ir: no $net sources in $toml" }
  return $points
}

# Sink masters: a pad of M5 on one supply, written as a LEF for this session
set lef $reports/7_ir_sinks.lef
set channel [open $lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} type {POWER GROUND} {
  puts $channel "MACRO IR_SINK_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
  puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net"
  puts $channel "END IR_SINK_$net"
}
puts $channel "END LIBRARY"
close $channel
read_lef $lef

# One sink at the foot of each M5-M6 via of the top's grid over a bank
set sinks [dict create VDD {} VSS {}]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "dir_bank"} continue
  set_pdnsim_inst_power -inst [$bank getName] -power 0
  set box [$bank getBBox]
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set count 0
    set created {}
    foreach swire [$supply getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} { set via [$wire getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M5"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set sink [odb::dbInst_create $block [$db findMaster IR_SINK_$net] "ir_sink_[$bank getName]_${net}_$count"]
        $sink setLocation [expr {$x - 60}] [expr {$y - 60}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net] connect $supply
        lappend created $sink
        incr count
      }
    }
    if {$count == 0} { error "ir: no $net via stack over [$bank getName]" }
    foreach sink $created {
      set_pdnsim_inst_power -inst [$sink getName] -power [expr {$bank_mw * 1e-3 / $count}]
    }
    dict lappend sinks $net {*}$created
    puts "ir: [$bank getName] $net, $count sinks of [format %.3f [expr {$bank_mw / $count}]] mW"
  }
}

# Solve each net
set limits signoff/dir_top.limits.toml
if {[info exists ::env(TOP_LIMITS_FILE)]} { set limits $::env(TOP_LIMITS_FILE) }
set limit ""
set channel [open $limits]
while {[gets $channel line] >= 0} {
  if {[regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} { set limit $value }
}
close $channel
if {$limit eq ""} { error "ir: no ir_drop_pct in $limits" }

file delete $reports/7_ir.txt
set summary [open $reports/7_ir_report.txt w]
set verdict PASS
foreach net {VDD VSS} voltage [list $volts 0.0] {
  set_pdnsim_net_voltage -net VDD -voltage $volts
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set vsrc $reports/7_ir_$net.vsrc
  set channel [open $vsrc w]
  foreach point [bump_points $::env(SOURCES) $net] {
    puts $channel "[lindex $point 0], [lindex $point 1], 1.6, $voltage"
  }
  close $channel
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $reports/7_ir_$net.csv

  # Worst drop at the bank sinks and at the top's own cells
  set worst_sink 0.0
  set worst_cell 0.0
  set channel [open $reports/7_ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y value
    set drop [expr {abs($voltage - $value)}]
    if {[string match ir_sink_* $inst]} {
      set worst_sink [expr {max($worst_sink, $drop)}]
    } elseif {![string match u_bank* $inst]} {
      set worst_cell [expr {max($worst_cell, $drop)}]
    }
  }
  close $channel
  set sink_pct [expr {100.0 * $worst_sink / $volts}]
  set cell_pct [expr {100.0 * $worst_cell / $volts}]
  set worst_pct [expr {max($sink_pct, $cell_pct)}]
  if {$worst_pct > $limit} { set verdict FAIL }
  puts $summary [format "%s: worst drop at the banks' supply connections %.2f%% (%.1f mV), at the top's own cells %.2f%% (%.1f mV), limit %.1f%%" \
    $net $sink_pct [expr {1000 * $worst_sink}] $cell_pct [expr {1000 * $worst_cell}] $limit]
}
puts $summary "IR $verdict"
close $summary
puts [exec cat $reports/7_ir_report.txt]
# The make target is the passing report only
if {$verdict ne "PASS"} { error "ir: drop over the top's share, see $reports/7_ir_report.txt" }
file copy -force $reports/7_ir_report.txt $reports/7_ir.txt
