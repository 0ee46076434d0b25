# Spare groups on release 1.2's routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_r12.odb 6_r12.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the logic the groups serve
set control {}
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $::env(SPARE_CONTROL) $name]} {
    lappend control [centre $inst]
  } elseif {[regexp $::env(SPARE_LANES) $name]} {
    lappend lanes [centre $inst]
  }
}
utl::info FLW 950 "Spares serve [llength $control] control cells and [llength $lanes] lane cells."
if {[llength $control] == 0 || [llength $lanes] == 0} {
  utl::error FLW 951 "No control or lane cell matches the spare plan's patterns."
}

# Bound the cells of each square of a grid
proc square_boxes {points pitch} {
  set boxes [dict create]
  foreach point $points {
    lassign $point x y
    set key [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
    if {[dict exists $boxes $key]} {
      lassign [dict get $boxes $key] x0 y0 x1 y1
      dict set boxes $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
        [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      dict set boxes $key [list $x $y $x $y]
    }
  }
  return $boxes
}

proc box_middle {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc groups_in {groups key pitch} {
  set members {}
  foreach group $groups {
    lassign [lindex $group 1] x y
    if {[list [expr {$x / $pitch}] [expr {$y / $pitch}]] eq $key} {
      lappend members $group
    }
  }
  return $members
}

proc nearest {point candidates} {
  lassign $point x y
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    lassign [lindex $candidate 1] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $candidate 0]
      set best_distance $distance
    }
  }
  return $best
}

# Place a control group in each square that holds control cells
set pitch [um $::env(SPARE_PITCH_UM)]
set groups {}
dict for {key box} [square_boxes $control $pitch] {
  lappend groups [list [llength $groups] [box_middle $box] control]
}
set control_groups $groups

# Place the sequential spares at twice the pitch
# Each pair goes to the middle of the control cells of a double square, and
# joins the group nearest that point, whose tie net it shares.
set sequential [dict create]
dict for {key box} [square_boxes $control [expr {2 * $pitch}]] {
  set members [groups_in $control_groups $key [expr {2 * $pitch}]]
  if {[llength $members] == 0} {
    set members $control_groups
  }
  set middle [box_middle $box]
  set owner [nearest $middle $members]
  if {![dict exists $sequential $owner]} {
    dict set sequential $owner $middle
  }
}

# Place lane groups where no control group is
# A lane group nearest the middle of the lane cells of a double square
# holds the sequential pair at its own point.
set lane_pitch [um $::env(SPARE_LANE_PITCH_UM)]
set lane_groups {}
dict for {key box} [square_boxes $lanes $lane_pitch] {
  if {[llength [groups_in $control_groups $key $lane_pitch]] == 0} {
    set group [list [llength $groups] [box_middle $box] lanes]
    lappend groups $group
    lappend lane_groups $group
  }
}
dict for {key box} [square_boxes $lanes [expr {2 * $lane_pitch}]] {
  set members [groups_in $lane_groups $key [expr {2 * $lane_pitch}]]
  if {[llength $members]} {
    set owner [nearest [box_middle $box] $members]
    if {![dict exists $sequential $owner]} {
      foreach group $members {
        if {[lindex $group 0] == $owner} {
          dict set sequential $owner [lindex $group 1]
        }
      }
    }
  }
}
utl::info FLW 952 "Spare groups: [llength $control_groups] control, [llength $lane_groups] lanes,\
  [dict size $sequential] with a flop and a clock gate."

# Collect the free runs of each row
# A run is a stretch of filler and decap cells that abut, which the spares
# may take. Runs near an SRAM are left alone.
set fill_pattern {^(FILLER|DECAP)}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y [[lindex [$block getRows] 0] getOrigin]
set core_y [lindex $core_y 1]
set clearance [um $::env(SPARE_MACRO_CLEAR_UM)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
# Leave out the places where an earlier pass met the router's violations
set avoid {}
if {[info exists ::env(SPARE_AVOID)] && [file exists $::env(SPARE_AVOID)]} {
  set handle [open $::env(SPARE_AVOID)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 4} {
      lappend avoid [lmap value $line {um $value}]
    }
  }
  close $handle
}
utl::info FLW 958 "Spares avoid [llength $avoid] boxes of earlier passes."

set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row [expr {($y - $core_y) / $row_height}] [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
set runs [dict create]
dict for {row cells} $fill_by_row {
  set row_runs {}
  set current {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if {[llength $current] && [lindex $current 1] == $x0} {
      lset current 1 $x1
    } else {
      if {[llength $current]} {
        lappend row_runs $current
      }
      set current [list $x0 $x1]
    }
  }
  lappend row_runs $current
  set y0 [expr {$core_y + $row * $row_height}]
  set clear {}
  foreach run $row_runs {
    lassign $run x0 x1
    set blocked 0
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y0 + $row_height > $my0} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set pieces [list $run]
    foreach box $avoid {
      lassign $box ax0 ay0 ax1 ay1
      if {$y0 >= $ay1 || $y0 + $row_height <= $ay0} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$px0 >= $ax1 || $px1 <= $ax0} {
          lappend cut $piece
          continue
        }
        set left [expr {$px0 + (max($ax0 - $px0, 0) / $site_width) * $site_width}]
        if {$left > $px0} {
          lappend cut [list $px0 $left]
        }
        set right [expr {$px0 + ((min($ax1, $px1) - $px0 + $site_width - 1) / $site_width) * $site_width}]
        if {$right < $px1} {
          lappend cut [list $right $px1]
        }
      }
      set pieces $cut
    }
    lappend clear {*}$pieces
  }
  dict set runs $row $clear
}
set row_of [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_of [expr {($y - $core_y) / $row_height}] $row
}

# Take the free stretch nearest a point
proc take_site {point width} {
  global runs row_height core_y site_width
  lassign $point tx ty
  set target_row [expr {($ty - $core_y) / $row_height}]
  set best ""
  for {set step 0} {$step < 80} {incr step} {
    foreach row [lsort -unique [list [expr {$target_row - $step}] [expr {$target_row + $step}]]] {
      if {![dict exists $runs $row]} {
        continue
      }
      set y [expr {$core_y + $row * $row_height}]
      set dy [expr {abs($y + $row_height / 2 - $ty)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      set index 0
      foreach run [dict get $runs $row] {
        lassign $run x0 x1
        if {$x1 - $x0 >= $width} {
          set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
          set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
          set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $index $x]
          }
        }
        incr index
      }
    }
    if {$best ne "" && [lindex $best 0] <= $step * $row_height} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "No free run near [lmap value $point {expr {$value / 1000.0}}] holds a spare."
  }
  lassign $best cost row index x
  set row_runs [dict get $runs $row]
  lassign [lindex $row_runs $index] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x]
  }
  if {$x1 > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $x1]
  }
  dict set runs $row [lreplace $row_runs $index $index {*}$pieces]
  return [list $row $x [expr {$core_y + $row * $row_height}]]
}

# Create the groups
# Each group's cells take the stretches nearest its point, the widest first,
# and every input is tied to the group's own tie cell.
set combinational $::env(SPARE_MIX)
set with_sequential $::env(SPARE_SEQUENTIAL)
set spare_insts {}
set removed 0
set placed 0
set area 0
foreach group $groups {
  lassign $group index point region
  set prefix [format "spare_g%02d" [expr {$index + 1}]]
  set kinds [concat [list tielo:$::env(SPARE_TIE)] $combinational]
  set sequential_kinds {}
  if {[dict exists $sequential $index]} {
    set kinds [concat $kinds $with_sequential]
    set sequential_kinds [lmap kind $with_sequential {lindex [split $kind :] 0}]
  }
  set cells {}
  foreach kind $kinds {
    lassign [split $kind :] suffix cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 954 "The library has no cell $cell."
    }
    lappend cells [list $suffix $master [$master getWidth]]
  }
  set net [odb::dbNet_create $block ${prefix}_low]
  $net setSigType SIGNAL
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    lassign $cell suffix master width
    set target [expr {$suffix in $sequential_kinds ? [dict get $sequential $index] : $point}]
    lassign [take_site $target $width] row x y
    set row_object [dict get $row_of $row]

    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    $inst setOrient [$row_object getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    incr placed
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($suffix eq "tielo" && [$iterm isOutputSignal])} {
        $iterm connect $net
      }
    }
    if {$suffix ni {flop icg}} {
      $inst setDoNotTouch 1
    }
  }
}

# Remove the filler under the spares
set overlapped {}
set spare_boxes [dict create]
foreach inst $spare_insts {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  dict lappend spare_boxes $y [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $spare_boxes $y]} {
    continue
  }
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  foreach span [dict get $spare_boxes $y] {
    lassign $span sx0 sx1
    if {$x < $sx1 && $x1 > $sx0} {
      lappend overlapped $inst
      break
    }
  }
}
foreach inst $overlapped {
  odb::dbInst_destroy $inst
  incr removed
}
utl::info FLW 955 "Placed $placed spares in [llength $groups] groups,\
  [format %.2f [expr {$area / double($dbu * $dbu)}]] um2, in place of $removed fill cells."

# Fill the rows again
# New fill takes a prefix of its own, since the flow's names are taken.
filler_placement -prefix REFILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 956 "[$inst getName] [[$iterm getMTerm] getName] has no supply."
    }
  }
}

# Write the layout with the tie nets unrouted
set nets_file [open $::env(RESULTS_DIR)/spare_nets.txt w]
foreach group $groups {
  puts $nets_file [format "spare_g%02d_low" [expr {[lindex $group 0] + 1}]]
}
close $nets_file
# Note the dont_touch cells, which a DEF does not keep
source $::env(DESIGN_DIR)/spare/dont_touch.tcl
write_dont_touch $block $::env(RESULTS_DIR)/dont_touch.txt

write_def $::env(RESULTS_DIR)/6_spare_unrouted.def
