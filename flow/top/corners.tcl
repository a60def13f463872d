# Views of the corners in CORNERS (SS, FF or both), wire values and cell bars

set platform $::env(PLATFORM_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set bank_views [dict create SS $::env(BANK_LIB) FF $::env(BANK_FAST_LIB)]
if {[info exists ::env(BANK_TYPICAL_LIB)]} {
  dict set bank_views TT $::env(BANK_TYPICAL_LIB)
}

set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner]
    }
  }
  # The line-buffer macro has one typical view, which the SDC derates by 10%.
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty {*}$corner_option [dict get $bank_views $corner]
}

# Wires
source $platform/setRC.tcl
# The platform's clock value is an average over M1 to M7, but the tree runs on M5 and up.
set_wire_rc -clock -layer M5

# Cells
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_SL}]
