# Scan enable tree: buffers and the largest fanout behind the port

set scan_enable_nets [list [[ord::get_db_block] findNet scan_en]]
set scan_enable_buffers 0
set scan_enable_fanout 0
set scan_enable_pins 0
while {[llength $scan_enable_nets]} {
    set net [lindex $scan_enable_nets 0]
    set scan_enable_nets [lrange $scan_enable_nets 1 end]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set scan_enable_fanout [expr {max($scan_enable_fanout, [llength $loads])}]
    foreach term $loads {
        set master_name [[[$term getInst] getMaster] getName]
        if {[string match SDFH* $master_name]} {
            incr scan_enable_pins
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            incr scan_enable_buffers
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend scan_enable_nets [$output getNet]
                }
            }
        }
    }
}
set scan_enable_summary "scan_en reaches $scan_enable_pins scan flops through $scan_enable_buffers buffers,\
largest fanout $scan_enable_fanout"
