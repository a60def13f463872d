# Mux-D scan flops in place of the plain flops

set block [ord::get_db_block]
set db [ord::get_db]

# SDFH has no Q, only QN, like the DFFHQN that synthesis chose, so the data path keeps its
# polarity and only the chains invert. Synchronizer flops stay plain, and so do flops
# without a scan twin (asynchronous set and reset, falling edge).
set skip_patterns [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : "*sync*"}]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
set skipped {}
foreach inst $flops {
    set name [$inst getName]
    set keep_plain 0
    foreach pattern $skip_patterns {
        if {[string match $pattern $name]} { set keep_plain 1 }
    }
    if {$keep_plain} {
        lappend skipped $name
        continue
    }
    regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops to SDFH, [llength $skipped] kept plain"
foreach name $skipped {
    puts "  kept plain: $name"
}
