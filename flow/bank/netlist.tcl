# Verilog netlist of a saved database

read_db $::env(DB_FILE)

# Taps, fill and other cells with supply pins alone are left out
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {!$signal_pins} { lappend physical_only [$master getName] }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
