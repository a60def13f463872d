# Power grid of the 1 GHz top: the 800 MHz top's, with twice the via stacks over the banks
#
# At 1 GHz each bank draws about 56 mW against 45 at 800 MHz, and the top's own IR check
# read 1.95% on VSS at the banks' supply connections on the first routed 1 GHz top, with
# the 800 MHz grid (limit 2.0%). The M7 straps over a bank reach its M5 straps through
# single via stacks, so the stacks every 5.4 um along each strap become stacks every
# 2.7 um. Everything else is the 800 MHz script's.

rename add_pdn_connect add_pdn_connect_800
proc add_pdn_connect {args} {
  set split [lsearch -exact $args -split_cuts]
  if {[lsearch -exact $args bank] >= 0 && $split >= 0} {
    lset args [expr {$split + 1}] {M6 2.7}
  }
  add_pdn_connect_800 {*}$args
}

source [file join [file dirname [info script]] .. top pdn.tcl]
