# One mode of one level at SS, TT and FF: its slack and limits, and its constraints written out

set corners {SS TT FF}
set ::env(CORNERS) $corners
source [file join [file dirname [info script]] design.tcl]

foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_STEM)_[string tolower $corner].spef
}

# The mean clock arrival that the port budgets count from needs the propagated clocks
# and the parasitics, so the constraints are read last.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Slack and limits
set summary $::env(SUMMARY)
set channel [open $summary w]
puts $channel "$::env(LEVEL), mode $::env(SIGNOFF_MODE), corners $corners"
puts $channel [format "setup worst slack %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $channel [format "hold worst slack %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $channel
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $summary
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
puts [exec head -3 $summary]

# Constraints as read
# write_sdc names the driving cell's library at the first corner, which a session at
# another corner lacks, so the name is dropped and the cell is found at any corner.
if {[info exists ::env(WRITE_SDC)]} {
    set written $::env(WRITE_SDC)
    write_sdc $written
    set channel [open $written r]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set channel [open $written w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $written"
}
