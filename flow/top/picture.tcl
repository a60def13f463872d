# Layout picture of a stage's DEF, for openroad's own viewer

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
