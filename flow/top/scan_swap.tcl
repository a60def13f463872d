# Mux-D scan flops for the top's own registers

set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb
source [file join [file dirname [info script]] slow_corner.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages stay plain flops, so that each stage feeds its next one and
# nothing else, and no chain can end on a first stage.
set synchronizer_pattern {*sync*}

# Swap
# The plain flop and its scan twin differ by SE and SI, which the database cannot
# swap in place, so each flop is rebuilt under its own name on its own nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size flavour]} continue
  set name [$inst getName]
  if {[string match $synchronizer_pattern $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"

# Registers left plain: the synchronizers, and flops with an asynchronous reset (the
# reset synchronizers), which have no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} { dict incr plain $master_name }
}
dict for {master_name count} $plain {
  puts "scan_swap: $count plain $master_name"
}

write_db $results/2_2_scan_swap.odb
write_def $results/2_2_scan_swap.def
