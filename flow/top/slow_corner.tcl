# Slow corner views, wire values and cell bars, shared by every stage

set platform $::env(PLATFORM_DIR)
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(BANK_LIB)

# Wires
source $platform/setRC.tcl
# The platform's clock value is an average over M1 to M7, but the tree runs on M5 and up.
set_wire_rc -clock -layer M5

# Cells
# DFFHQx4 has no scan twin, and SLVT is kept for synthesis to spend (at most 32% of cells).
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_SL}]
