# Picture of a saved stage, drawn from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins; the supply nets and the taps would hide the cells
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(IMAGE_FILE)
