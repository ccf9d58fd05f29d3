set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would cover the cells. The detailed view draws cells that are
# narrower than a pixel, which keeps the picture small.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} -display_option {Misc/Instances/Pins false} \
  [file normalize $::env(PICTURE_PNG)]
