# Parasitics of a routed top DEF with OpenROAD's extractor, for the ECO stage to judge
# slews on. The layout tool's own extractor read the far end of a long net 46 ps faster
# than the sign-off's extraction does (276 against 322 ps at SS, u_bank0/fill_data[66]
# on the top rebuilt on the ECO'd bank), so the ECO left a slew miss that only sign-off
# saw. Cut resistances are set in the database from the platform's via values, which
# its technology LEF lacks.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

# set_layer_rc -via lines of the platform give kilo-ohms a cut
set tech [ord::get_db_tech]
set cuts 0
set channel [open $platform/setRC.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "extract: no layer $via in the technology"
    }
    $layer setResistance [expr {$kilo_ohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}
puts "extract: $cuts cut layers given their resistance"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
