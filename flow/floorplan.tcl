# Floorplan of lopperon_spu and its derivative

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]

# Outline
# Cells, taps and macros fill 62% of the core. The first synthesis gave 5,851 um2 of
# cells, the ten fakeram7_64x256 take 10 x 33.25 x 46.8 = 15,561 um2 and the
# taps 139 um2, so the core needs (5,851 + 15,561 + 139) / 0.62 = 34,760 um2.
# With the west edge 1.5 times the north edge that is 152.2 um by 228.3 um.
# Macro rows step by 2.16 um to keep the fakeram pins on M4 tracks, and with
# a margin of 2.16 um the die is exactly 1.5:1 when the core width is a
# multiple of 4.32 um. The nearest such core is 151.2 um by 228.96 um (62.3%).
# The frozen RTL's 6,402 um2 fill it to 63.8%, inside the plan's 2 points.
# A derivative with an outline of its own gives its core width in
# FLOORPLAN_CORE_WIDTH, a multiple of 4.32 um sized the same way.
set margin 2.16
set core_width 151.2
if {[info exists ::env(FLOORPLAN_CORE_WIDTH)] && $::env(FLOORPLAN_CORE_WIDTH) ne ""} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
}
set core_height [expr {1.5 * $core_width + $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro grid
# A macro's x is on a site, its y on a multiple of 2.16 um, which is a row
# boundary that puts the M4 pins of an unflipped fakeram on M4 tracks.
set macro_y_step 2.16

proc snap_x {x} {
  upvar 1 core_x0 x0 site_width step
  return [expr {$x0 + floor(($x - $x0) / $step + 1e-6) * $step}]
}

proc snap_y {y} {
  upvar 1 macro_y_step step
  return [expr {floor($y / $step + 1e-6) * $step}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Find the macros
set window_banks [dict create]
set template_banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_window_buffer\.u_win_bank_([0-7])\.u_ram$} $name -> index]} {
    dict set window_banks $index $inst
  } elseif {[regexp {^u_window_buffer\.u_tpl_bank_([01])\.u_ram$} $name -> index]} {
    dict set template_banks $index $inst
  } else {
    utl::error FLW 900 "Macro $name has no place in the floorplan."
  }
}
if {[dict size $window_banks] != 8 || [dict size $template_banks] != 2} {
  utl::error FLW 901 "Found [dict size $window_banks] window and [dict size $template_banks] template banks, not 8 and 2."
}
set master [[dict get $window_banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Window columns
# List 0 (banks 0 to 3) stands west of the lane spine, mirrored so that its
# pins face east, and list 1 (banks 4 to 7) at the east edge with its pins
# facing west. Banks run from the north edge in index order, {list, parity,
# set}, so the two banks of one parity are neighbours. The west strip keeps
# 15 um of rows beside the column after the row halo, because rows under
# 14 um beside a macro get no taps.
set strip_width 16.2
set west_x [snap_x [expr {$core_x0 + $strip_width}]]
set east_x [snap_x [expr {$core_x1 - $macro_width}]]
set column_pitch [expr {ceil($macro_height / $macro_y_step) * $macro_y_step}]

dict for {index inst} $window_banks {
  set y [snap_y [expr {$core_y1 - ($index % 4 + 1) * $column_pitch}]]
  if {$index < 4} {
    place_fixed $inst $west_x $y MY
  } else {
    place_fixed $inst $east_x $y R0
  }
}
set column_bottom [snap_y [expr {$core_y1 - 4 * $column_pitch}]]

# Template banks
# Both sit at the north end of the spine with their pins facing its centre
# line, one above the other, since the spine cannot hold two banks and their
# channels side by side. Channels of 8 um between their backs and the columns
# leave room for the read registers and hold buffers at the window banks' pins.
set channel_width 8.0
set template_top [snap_y [expr {$core_y1 - $column_pitch}]]
place_fixed [dict get $template_banks 0] \
  [snap_x [expr {$west_x + $macro_width + $channel_width}]] $template_top MY
place_fixed [dict get $template_banks 1] \
  [snap_x [expr {$east_x - $channel_width - $macro_width}]] [expr {$template_top - $column_pitch}] R0

# Block trapped slivers
# The gaps between stacked macros and above them are less than a row high.
proc block_area {x0 y0 x1 y1} {
  upvar 1 block block dbu dbu
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

block_area $west_x $column_bottom [expr {$west_x + $macro_width}] $core_y1
block_area $east_x $column_bottom $core_x1 $core_y1
dict for {index inst} $template_banks {
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  block_area [expr {[$box xMin] / double($dbu)}] $y0 [expr {[$box xMax] / double($dbu)}] \
    [expr {min($y0 + $column_pitch, $core_y1)}]
}

# Report the macros
set macros {}
foreach banks [list $window_banks $template_banks] {
  foreach index [lsort -integer [dict keys $banks]] {
    lappend macros [dict get $banks $index]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  utl::info FLW 902 [format "%-36s %-2s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
