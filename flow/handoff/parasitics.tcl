# One level's parasitics from its final DEF, extracted by OpenROAD as the sign-off does

set platform $::env(PLATFORM_DIR)

# Technology, cells and the level's macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$::env(LEVEL) eq "bank"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_64x28.lef
} else {
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $::env(BANK_LEF)
}
read_def $::env(DEF)

# Cut resistances in the database, from the platform's set_layer_rc -via lines (kilo-ohms
# a cut), which its technology LEF lacks. The same values as the top's ECO extraction.
set tech [ord::get_db_tech]
set cuts 0
set channel [open $platform/setRC.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilo_ohms]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "parasitics: no layer $via in the technology"
    }
    $layer setResistance [expr {$kilo_ohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "parasitics: no via resistance in $platform/setRC.tcl"
}
puts "parasitics: $cuts cut layers given their resistance"

# One set of rules serves every corner, so every file in SPEF is the same
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set first [lindex $::env(SPEF) 0]
write_spef $first
foreach spef [lrange $::env(SPEF) 1 end] {
  file copy -force $first $spef
}
puts "parasitics: wrote $::env(SPEF) from $::env(DEF)"
