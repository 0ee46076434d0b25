# Derivative at eight lanes: after global placement

# Free the lane anchors
# Legalization and the repairs may then move them like any other cell.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^gen_lane\\?\[\d+\\?\]\.u_lane\.} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 933 "Freed $freed lane anchors."

# Keep the input port buffers at their pins
source $::env(DESIGN_DIR)/g1500/port_buffers.tcl
