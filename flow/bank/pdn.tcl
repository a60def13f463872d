# Bank power grid up to M5, whose straps are the supply pins for the top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows on the north and south edges
# Rows that touch the north or south edge are removed with their taps before any rail is
# drawn. The outer rail of such a row is centred on the die's edge, so the rail, its via
# stacks to M5 and the straps over them would stand 9 to 23 nm outside the die, and the
# abstract must keep every shape inside its outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} continue
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
            [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
    incr edge_rows
}
puts "pdn: $edge_rows rows on the north and south edges removed"

# Rails on M1 and M2, straps on M5
# There are no M4 straps in the rows: they blocked the via stacks from the rails to M5
# (PDN-0179), and M4 is the only wide horizontal signal layer in the bank.
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps end on the die's edges. Left to the grid's own extent they ran 9 nm past both.
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# SRAM supply stripes on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin on the grid, each net in one piece, before any cell is placed
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
