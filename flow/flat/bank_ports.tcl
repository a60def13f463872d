# Split of the flat paths across the bank's ports: for each group of the bank's ports, the
# flat path with the least slack through any of the four banks, divided at the bank's pin
# into the top's part and the bank's part. Both count from the mean clock arrival, so
# the top's part, the bank's part and the slack add up to the cycle less the setup
# uncertainty. The bank's port budgets are read from this split.

source [file join [file dirname [info script]] timing.tcl]

set cycle [expr {[get_property [get_clocks core_clk] period] - 35.0}]
set mean [mean_clock_arrival core_clk]
set groups {
  tracker_in {req_valid req_data* rsp_credit}
  tracker_out {req_credit rsp_valid rsp_data*}
  line_buffer_in {fill_valid fill_beat fill_entry* fill_data* fill_credit victim_credit}
  line_buffer_out {fetch_valid fetch_data* fill_done victim_valid victim_beat victim_line* victim_data*}
  reset {core_rst_n}
  wake {wake}
  tag_inject {tag_inject*}
}
set channel [open $::env(SPLIT_REPORT) w]
puts $channel [format "flat split at the bank pins, mode %s, corner %s, mean clock arrival %.1f ps, cycle less uncertainty %.1f ps" \
  $mode $corner $mean $cycle]
puts $channel [format "%-16s %9s %9s %9s  %s" group top_ps bank_ps slack_ps "pin at the bank's edge on the worst path"]
foreach {group patterns} $groups {
  set pins {}
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $bank/$pattern]
    }
  }
  if {![llength $pins]} { error "bank_ports: no pin of group $group" }
  set path [lindex [find_timing_paths -path_delay max -through $pins -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { error "bank_ports: no path through group $group" }
  set slack [get_property $path slack]

  # The first point inside a bank on an input, the last one inside on an output
  set inside ""
  set outside ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(u_bank[0-3])/} $name -> bank]} {
      if {[string match *_out $group]} {
        set inside $point
      } elseif {$inside eq ""} {
        set inside $point
      }
    } elseif {[string match *_out $group] && $inside ne "" && $outside eq ""} {
      set outside $point
    }
  }
  if {$inside eq ""} { error "bank_ports: the worst path of group $group enters no bank" }
  if {[string match *_out $group]} {
    if {$outside eq ""} { error "bank_ports: the worst path of group $group never leaves its bank" }
    set at_pin [get_property $outside arrival]
    set bank_part [expr {$at_pin - $mean}]
    set top_part [expr {$cycle - $bank_part - $slack}]
    set pin [get_full_name [get_property $outside pin]]
  } else {
    set at_pin [get_property $inside arrival]
    set top_part [expr {$at_pin - $mean}]
    set bank_part [expr {$cycle - $top_part - $slack}]
    set pin [get_full_name [get_property $inside pin]]
  }
  puts $channel [format "%-16s %9.1f %9.1f %9.1f  %s" $group $top_part $bank_part $slack $pin]
}
close $channel
puts [exec cat $::env(SPLIT_REPORT)]
