# Ring reset to ring_in_ready, timed through the synchronizer's clear
#
# ring_in_ready is the ready flop ANDed with the ring reset synchronizer's output, which
# falls with ring_rst_n through the synchronizer flop's asynchronous clear. The timer
# follows a clear pin to the flop's output only when sta_preset_clear_arcs_enabled is
# set, which neither the layout nor the sign-off does, so without this check the path
# under the SDC's ring_rst_n bound goes untimed. The check fails when it finds no path or
# a path that misses the bound. RESET_ARCS=0 leaves the arcs off, and must fail.

set results $::env(RESULTS_DIR)
read_db $results/final/dir_top.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results/final/dir_top_[string tolower $corners].spef

if {![info exists ::env(RESET_ARCS)] || $::env(RESET_ARCS)} {
  set sta_preset_clear_arcs_enabled 1
}

set paths [find_timing_paths -from [get_ports ring_rst_n] -to [get_ports ring_in_ready] -path_delay max]
if {[llength $paths] == 0} {
  puts "RESET ARCS FAIL: no timed path from ring_rst_n to ring_in_ready at $corners"
  exit 1
}
report_checks -from [get_ports ring_rst_n] -to [get_ports ring_in_ready] -path_delay max
set slack [get_property [lindex $paths 0] slack]
if {$slack < 0} {
  puts [format "RESET ARCS FAIL: ring_rst_n to ring_in_ready misses its bound by %.1f ps at %s" [expr {-$slack}] $corners]
  exit 1
}
puts [format "RESET ARCS PASS: ring_rst_n to ring_in_ready meets its bound with %.1f ps at %s" $slack $corners]
