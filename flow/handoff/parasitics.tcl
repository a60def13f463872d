# Extracted parasitics of one level at one corner (CORNERS)

source [file join [file dirname [info script]] design.tcl]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "wrote $::env(SPEF) at corner $::env(CORNERS) from $::env(DEF)"
