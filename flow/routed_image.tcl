# Picture of the routed layout

set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/asap7_tech_1x_*.lef]
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Hide the supply wires so that the signal routes show
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
