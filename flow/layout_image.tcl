# Picture of the layout

set platform $::env(PLATFORM_DIR)
read_lef [glob $platform/lef/asap7_tech_1x_*.lef]
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Hide the metal of a placed layout so that cells and macros show
# A routed layout hides only its supply wires, so that the signal routes show.
set options {}
if {$::env(LAYOUT_VIEW) eq "placed"} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
} else {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
# Draw at 0.15 um a pixel unless a coarser picture is asked for
set resolution 0.15
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
