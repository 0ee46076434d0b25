# Picture of the placed layout

set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/asap7_tech_1x_*.lef]
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Hide the metal so that cells and macros show
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution 0.15 {*}$options $::env(LAYOUT_IMAGE)
