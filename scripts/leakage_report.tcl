# Leakage by threshold and cell class

set session leakage
set prefix LEAKAGE
source [file join [file dirname [info script]] layout_session.tcl]

set report_path [need LEAKAGE_REPORT]
set corner [need LEAKAGE_CORNER]
file mkdir [file dirname $report_path]
set_thread_count 4

# Read the routed layout
set corner_sdc [file rootname $report_path].sdc
read_routed_layout $corner $corner_sdc

# Leave the activity at the timer's defaults
# Leakage needs none, and total power then only ranks the classes. The power
# check gives the figures of the simulated loads.
set activity "the timer's defaults, no simulation"

set block [ord::get_db_block]

# Mark the clock tree cells
# A cell whose output drives a clock net is a clock buffer, inverter or gate.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
if {[dict size $clock_cells] == 0} {
  fail "no clock net in $::env(LEAKAGE_DEF)"
}

proc cell_class {inst master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  }
  if {[dict exists $::clock_cells [$inst getName]]} {
    return clock
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return flop
  }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    return hold
  }
  if {[regexp {^(BUF|INV|CKINV)} $name]} {
    return buffer
  }
  return logic
}

proc vt_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] _ suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return ""
}

proc dict_value {key field} {
  if {[dict exists $::sums "$key $field"]} {
    return [dict get $::sums "$key $field"]
  }
  return 0.0
}

# Add up each cell's power
puts "leakage: power of each cell at $corner"
# Newer timers name the corner a scene.
if {[llength [info commands sta::cmd_scene]]} {
  set sta_corner [sta::cmd_scene]
} else {
  set sta_corner [sta::cmd_corner]
}
set sums [dict create]
set unknown {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set vt [vt_class $master]
  if {$vt eq ""} {
    lappend unknown [$master getName]
    continue
  }
  set class [cell_class $inst $master]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    fail "the timer has no instance [$inst getName]"
  }
  lassign [sta::instance_power $sta_inst $sta_corner] internal switching leakage total
  foreach key [list "vt $vt" "class $class" "pair $class $vt" all] {
    dict incr sums "$key count"
    dict set sums "$key leakage" [expr {[dict_value $key leakage] + $leakage}]
    dict set sums "$key total" [expr {[dict_value $key total] + $total}]
  }
  incr cells
}
if {[llength $unknown]} {
  fail "cells of no known threshold: [lsort -unique $unknown]"
}

# Compare the sum with the timer's own figure
lassign [sta::design_power $sta_corner] design_internal design_switching design_leakage design_total
set summed [dict_value all leakage]
if {abs($summed - $design_leakage) > 1e-3 * abs($design_leakage) + 1e-12} {
  fail [format "summed leakage %.6f mW differs from the design's %.6f mW" [expr {1e3 * $summed}] [expr {1e3 * $design_leakage}]]
}

# Write the report
set lines {}
lappend lines "Leakage and total power at $corner"
lappend lines "Layout $::env(LEAKAGE_DEF)"
lappend lines "Parasitics $::env(LEAKAGE_SPEF)"
lappend lines "Activity $activity"
lappend lines ""
set all_leakage [dict_value all leakage]
set all_total [dict_value all total]
foreach {title kind keys} {
  "By threshold" vt {RVT LVT SLVT macro}
  "By cell class" class {flop clock hold buffer logic physical macro}
} {
  lappend lines $title
  lappend lines [format "  %-10s %8s %14s %7s %12s %7s" group cells "leakage uW" share "total mW" share]
  foreach key $keys {
    set leakage [dict_value "$kind $key" leakage]
    set total [dict_value "$kind $key" total]
    lappend lines [format "  %-10s %8d %14.3f %6.1f%% %12.4f %6.1f%%" $key \
      [expr {int([dict_value "$kind $key" count])}] [expr {1e6 * $leakage}] \
      [expr {100.0 * $leakage / $all_leakage}] [expr {1e3 * $total}] [expr {100.0 * $total / $all_total}]]
  }
  lappend lines [format "  %-10s %8d %14.3f %6.1f%% %12.4f %6.1f%%" all $cells \
    [expr {1e6 * $all_leakage}] 100.0 [expr {1e3 * $all_total}] 100.0]
  lappend lines ""
}

lappend lines "Leakage by cell class and threshold, uW (cells)"
lappend lines [format "  %-10s %18s %18s %18s" class RVT LVT SLVT]
foreach class {flop clock hold buffer logic physical} {
  set row [list $class]
  foreach vt {RVT LVT SLVT} {
    lappend row [format "%10.3f (%5d)" [expr {1e6 * [dict_value "pair $class $vt" leakage]}] \
      [expr {int([dict_value "pair $class $vt" count])}]]
  }
  lappend lines [format "  %-10s %18s %18s %18s" {*}$row]
}
lappend lines ""
lappend lines [format "Standard cells: leakage %.3f uW, total %.4f mW" \
  [expr {1e6 * ($all_leakage - [dict_value "vt macro" leakage])}] \
  [expr {1e3 * ($all_total - [dict_value "vt macro" total])}]]
lappend lines [format "Design (timer): leakage %.3f uW, total %.4f mW" \
  [expr {1e6 * $design_leakage}] [expr {1e3 * $design_total}]]

set stream [open $report_path w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "leakage: report in $report_path"
