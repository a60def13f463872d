# One level's final DEF with its physical views and its timing views at CORNERS

set flow [file dirname [file dirname [info script]]]
if {$::env(LEVEL) eq "bank"} {
    source $flow/bank/libraries.tcl
    read_def $::env(DEF)
} else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $::env(BANK_LEF)
    read_def $::env(DEF)
    source $flow/top/corners.tcl
}

# Wire values of the platform, as in the layout stages
source $::env(PLATFORM_DIR)/setRC.tcl
