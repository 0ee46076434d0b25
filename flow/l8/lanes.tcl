# Derivative at eight lanes: lanes in sample order

# Find the spine
# It lies between the two window columns, from the columns' south end up to
# the lower template bank. The SAD tree, costs and sorter take the full width
# south of it, beside the result pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_bottom {}
set spine_top {}
set west_edge {}
set east_edge {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_window_buffer\.u_win_bank_([0-7])\.u_ram$} $name -> index]} {
    lappend spine_bottom [[$inst getBBox] yMin]
    if {$index < 4} {
      lappend west_edge [[$inst getBBox] xMax]
    } else {
      lappend east_edge [[$inst getBBox] xMin]
    }
  } elseif {[regexp {^u_window_buffer\.u_tpl_bank_[01]\.u_ram$} $name]} {
    lappend spine_top [[$inst getBBox] yMin]
  }
}
if {[llength $spine_bottom] != 8 || [llength $spine_top] != 2} {
  utl::error FLW 930 "Found [llength $spine_bottom] window and [llength $spine_top] template banks, not 8 and 2."
}
set x0 [tcl::mathfunc::max {*}$west_edge]
set x1 [tcl::mathfunc::min {*}$east_edge]
set y0 [tcl::mathfunc::min {*}$spine_bottom]
set y1 [tcl::mathfunc::min {*}$spine_top]

# Collect each lane's cells
# The database keeps the brackets of generate names escaped.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
set lane_count [dict size $lanes]
if {$lane_count == 0} {
  utl::error FLW 931 "No lane cells found."
}

# Anchor each lane in its band
# The placer left the lanes out of sample order along the spine, in the
# pairs of the SAD tree. Each lane's blend and difference registers are put
# in a row across the spine at the centre of the lane's band, lane 0 at the
# south end, and held there through global placement, so that the rest of
# the lane gathers round them. place_anchors.tcl frees them afterwards.
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {($y1 - $y0) / double($lane_count)}]
set anchored 0
foreach lane [lsort -integer [dict keys $lanes]] {
  set anchors {}
  foreach inst [dict get $lanes $lane] {
    if {[regexp {\.(near[01]_l2|far[01]_l2|blend[01]_l3|diff_l5)\\?\[} [$inst getName]]} {
      lappend anchors $inst
    }
  }
  set y [expr {[$core yMin] + round(($y0 + ($lane + 0.5) * $band - [$core yMin]) / $row_height) * $row_height}]
  set width 0
  foreach inst $anchors {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {($x0 + $x1 - $width) / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  foreach inst $anchors {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  incr anchored [llength $anchors]
  utl::info FLW 932 [format "Lane %d: %d registers anchored at y %.3f um" $lane [llength $anchors] \
    [expr {$y / double($dbu)}]]
}
