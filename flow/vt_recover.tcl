# Threshold recovery on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
set start_name [expr {[info exists ::env(VT_START_NAME)] ? $::env(VT_START_NAME) : "6_vt_start"}]
load_design $start_name.odb $start_name.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

if {![info exists ::env(VT_SLACK_PS)] || ![string is double -strict $::env(VT_SLACK_PS)]} {
  utl::error FLW 960 "VT_SLACK_PS must give the setup slack to keep, in ps."
}
set threshold $::env(VT_SLACK_PS)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/vt_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/vt_before.spef
}

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc leakage_uw {} {
  set values {}
  foreach corner {slow fast} {
    lassign [sta::design_power [sta::find_corner $corner]] internal switching leakage
    lappend values [expr {1e6 * $leakage}]
  }
  return $values
}

# Write the setup slack of the nearest ends
proc write_ends {file_name} {
  set ends [dict create]
  set stream [open $::env(REPORTS_DIR)/$file_name w]
  puts $stream "# Setup slack in ps of ends under 300 ps, worst corner, written by flow/vt_recover.tcl"
  foreach path_end [find_timing_paths -path_delay max -slack_max 300 -group_path_count 60000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set name [get_full_name [[$path_end vertex] pin]]
    puts $stream [format "%.3f %s" $slack $name]
    dict set ends $name $slack
  }
  close $stream
  return $ends
}
set start_ends [write_ends vt_setup_before.txt]
report_check_types -max_slew -max_capacitance -violators

set setup_before [worst max]
set hold_before [worst min]
set leakage_before [leakage_uw]
puts [format "vt: start setup %.2f ps (SS), hold %.2f ps (FF), leakage %.3f uW at SS" \
  $setup_before $hold_before [lindex $leakage_before 0]]

# Set the floors
# Setup through a swapped cell keeps the threshold. Paths already under it
# only keep what they have, and hold keeps the start's worst unless
# VT_HOLD_PS asks for less.
set hold_floor $hold_before
if {[info exists ::env(VT_HOLD_PS)] && $::env(VT_HOLD_PS) ne ""} {
  set hold_floor [expr {min($hold_before, $::env(VT_HOLD_PS))}]
}
set setup_floor [expr {min($setup_before, $threshold)}]
puts [format "vt: setup threshold %.2f ps, hold floor %.2f ps" $threshold $hold_floor]

# Note each net's pins and each cell's place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Find the clock tree cells
# A cell with any pin on a clock net, other than a flop's clock pin, is part
# of the tree.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    dict set clock_cells [$inst getName] 1
  }
}
puts "vt: [dict size $clock_cells] clock tree cells kept"

# Compare the twins of each threshold
# A twin must have the same size, site and pins, pin for pin and shape for
# shape, and the same blockages on routing layers. The implant layers differ
# by design.
proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      continue
    }
    lappend found [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

proc outline {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [shapes $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [lsort $pins] [shapes [$master getObstructions]]]
}

set twins [dict create]
set no_twin [dict create]
proc twin {master_name} {
  if {[dict exists $::twins $master_name]} {
    return [dict get $::twins $master_name]
  }
  set found ""
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name _ stem suffix]} {
    set other [$::db findMaster $stem[dict get {SL L L R} $suffix]]
    if {$other eq "NULL" || [outline [$::db findMaster $master_name]] ne [outline $other]} {
      dict incr ::no_twin $master_name
    } else {
      set found [$other getName]
    }
  }
  dict set ::twins $master_name $found
  return $found
}

proc cell_class {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return flop
  }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    return hold
  }
  if {[regexp {^(BUF|INV)} $name]} {
    return buffer
  }
  return logic
}

proc vt_of {master_name} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master_name _ suffix
  return [dict get {R RVT L LVT SL SLVT} $suffix]
}

# Pick the candidates
set candidates {}
set kept [dict create clock 0 dont_touch 0 macro 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kept macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr kept physical
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    dict incr kept clock
  } elseif {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
  } elseif {[regexp {_ASAP7_75t_(SL|L)$} $name]} {
    lappend candidates $inst
  }
}
puts "vt: [llength $candidates] LVT and SLVT cells to try; kept $kept"

# Name the timer's pins of a cell
# Inputs and outputs are both checked: a flop's setup time and a cell's
# input load change with its threshold.
set sta_pins [dict create]
proc pins_of {inst} {
  set name [$inst getName]
  if {![dict exists $::sta_pins $name]} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL"} {
        lappend found $pin
      }
    }
    dict set ::sta_pins $name $found
  }
  return [dict get $::sta_pins $name]
}

# Name the output pins next to a cell
# A swap slows the cell's own paths, and its output slew reaches the paths
# through every load, since the timer carries the worst slew at a pin
# whatever input it came from.
proc outputs_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set pin [sta::find_pin "[$inst getName]/[[$other getMTerm] getName]"]
        if {$pin ne "NULL"} {
          lappend found $pin
        }
      }
    }
  }
  return $found
}

proc neighbours_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend found {*}[outputs_of [$iterm getNet]]
  }
  return $found
}

proc slack_at {pins side} {
  set least 1e30
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && $value < $least} {
      set least $value
    }
  }
  return $least
}

proc swap {inst master_name} {
  replace_cell [$inst getName] $master_name
  if {[[$inst getMaster] getName] ne $master_name} {
    utl::error FLW 961 "Could not swap [$inst getName] to $master_name."
  }
}

# Collect the cells on a path and within some nets of it
proc cells_near {path_end depth} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {![catch {sta::sta_to_db_inst [$pin instance]} inst] && $inst ne "NULL"} {
      lappend cells $inst
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst [lsort -unique $cells] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          foreach other [$net getITerms] {
            lappend next [$other getInst]
          }
        }
      }
    }
    set cells [concat $cells $next]
  }
  return [lsort -unique $cells]
}

# Leave the paths under the threshold alone
# Their cells stay, and so do the cells within two nets of them, because a
# swap there would reach them through slew and load.
set frozen [dict create]
set near_paths [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 5000 -endpoint_path_count 10]
foreach path_end $near_paths {
  foreach inst [cells_near $path_end 2] {
    dict set frozen [$inst getName] 1
  }
}
puts "vt: [dict size $frozen] cells within two nets of [llength $near_paths] paths under the threshold left alone"

# Leave drivers with slow edges alone
# A higher threshold drives its net more weakly. On release 1.2's layout five
# swapped buffers then went over the sign-off's 320 ps slew limit, from under
# it, so a cell whose output slew at SS is over VT_SLEW_PS keeps its threshold.
set slew_bound 250.0
if {[info exists ::env(VT_SLEW_PS)] && $::env(VT_SLEW_PS) ne ""} {
  set slew_bound $::env(VT_SLEW_PS)
}
set slow_edges 0
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 965 "No slew at [$inst getName]."
    }
    if {$slew > $slew_bound} {
      dict set frozen [$inst getName] 1
      incr slow_edges
    }
  }
}
puts [format "vt: %d cells with an output slew over %.0f ps at SS left alone" $slow_edges $slew_bound]

# Swap one threshold up, in two steps
# Cells far above the threshold are swapped together and checked after. The
# others are swapped one at a time, highest slack first, each kept only if
# setup through the cell and the cells on its nets stays at the threshold. A
# path is slowed by every swap along it, so the bulk margin covers a whole
# path.
set bulk_margin [expr {[info exists ::env(VT_BULK_PS)] ? $::env(VT_BULK_PS) : 150}]
set swaps [dict create]
foreach {from to} {SLVT LVT LVT RVT} {
  set step_start [clock seconds]
  set bulk {}
  set single {}
  foreach inst $candidates {
    set master_name [[$inst getMaster] getName]
    if {[vt_of $master_name] ne $from} {
      continue
    }
    set target [twin $master_name]
    if {$target eq "" || [dict exists $frozen [$inst getName]]} {
      continue
    }
    set slack [slack_at [pins_of $inst] max]
    if {$slack >= $threshold + $bulk_margin} {
      lappend bulk [list $inst $master_name $target]
    } elseif {$slack >= $threshold} {
      lappend single [list $inst $master_name $target $slack]
    }
  }
  puts "vt: $from to $to, [llength $bulk] cells in bulk, [llength $single] one by one"

  # Swap the bulk and take back those under the threshold
  foreach entry $bulk {
    lassign $entry inst master_name target
    swap $inst $target
  }
  set taken_back 0
  while {1} {
    set missed {}
    set remaining {}
    foreach entry $bulk {
      lassign $entry inst master_name target
      if {[slack_at [concat [pins_of $inst] [neighbours_of $inst]] max] < $threshold} {
        lappend missed $entry
      } else {
        lappend remaining $entry
      }
    }
    if {![llength $missed]} {
      break
    }
    foreach entry $missed {
      lassign $entry inst master_name target
      swap $inst $master_name
      lappend single [list $inst $master_name $target [slack_at [pins_of $inst] max]]
    }
    incr taken_back [llength $missed]
    set bulk $remaining
  }
  puts "vt: $from to $to, [llength $bulk] kept in bulk, $taken_back taken back to try one by one"

  # Swap the rest one by one
  set kept_single 0
  set count 0
  foreach entry [lsort -real -decreasing -index 3 $single] {
    lassign $entry inst master_name target
    incr count
    if {$count % 1000 == 0} {
      puts "vt: $from to $to, $count of [llength $single] tried, $kept_single kept"
    }
    if {[slack_at [pins_of $inst] max] < $threshold} {
      continue
    }
    swap $inst $target
    if {[slack_at [concat [pins_of $inst] [neighbours_of $inst]] max] < $threshold} {
      swap $inst $master_name
    } else {
      incr kept_single
      lappend bulk [list $inst $master_name $target]
    }
  }
  foreach entry $bulk {
    lassign $entry inst master_name target
    set name [$inst getName]
    if {[dict exists $swaps $name]} {
      dict set swaps $name [list [lindex [dict get $swaps $name] 0] $target]
    } else {
      dict set swaps $name [list $master_name $target]
    }
  }
  puts [format "vt: %s to %s, %d swapped in %d s, setup %.2f ps, hold %.2f ps" $from $to \
    [llength $bulk] [expr {[clock seconds] - $step_start}] [worst max] [worst min]]
}

# Take back swaps whose output edge grew past the slew bound
set slew_back 0
foreach name [dict keys $swaps] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [get_property $pin slew_max] > $slew_bound && [dict exists $swaps $name]} {
      swap $inst [lindex [dict get $swaps $name] 0]
      dict unset swaps $name
      incr slew_back
    }
  }
}
puts [format "vt: %d swaps taken back for an output slew over %.0f ps" $slew_back $slew_bound]

# Take back swaps near paths under their floor
# Setup keeps the threshold, or the start's slack at an end that was under it.
# Hold keeps its floor: a swapped cell loads its driver less, so the driver's
# other loads can see their data a little earlier. Every swapped cell on the
# path or on a net that the path's cells touch is taken back, the flops on
# the same clock leaf too, whose clock pins load the leaf buffer. A later
# round looks two nets out.
proc swapped_near {path_end depth} {
  set found {}
  foreach inst [cells_near $path_end $depth] {
    if {[dict exists $::swaps [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Allow 0.1 ps for loads and slews more than two nets away, which move
# the frozen paths by a few hundredths of a ps (up to 0.05 ps on release
# 1.2's layout).
set tolerance 0.1

proc misses {side} {
  set found {}
  if {$side eq "max"} {
    set paths [find_timing_paths -path_delay max -slack_max $::threshold -group_path_count 5000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -slack_max $::hold_floor -group_path_count 5000 -endpoint_path_count 1]
  }
  foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    set floor [expr {$side eq "max" ? $::threshold : $::hold_floor}]
    set name [get_full_name [[$path_end vertex] pin]]
    if {$side eq "max" && [dict exists $::start_ends $name]} {
      set floor [expr {min($floor, [dict get $::start_ends $name])}]
    }
    if {$slack < $floor - $::tolerance} {
      lappend found $path_end
    }
  }
  return $found
}

set taken_back [dict create max 0 min 0]
foreach side {max min} {
  for {set round 0} {$round < 10} {incr round} {
    set paths [misses $side]
    if {![llength $paths]} {
      break
    }
    set reverted 0
    foreach path_end $paths {
      foreach inst [swapped_near $path_end [expr {min($round + 1, 2)}]] {
        if {[dict exists $swaps [$inst getName]]} {
          swap $inst [lindex [dict get $swaps [$inst getName]] 0]
          dict unset swaps [$inst getName]
          incr reverted
        }
      }
    }
    dict incr taken_back $side $reverted
    puts "vt: [dict get {max setup min hold} $side] round $round, [llength $paths] ends under their floor, $reverted swaps taken back"
    foreach path_end [lrange $paths 0 4] {
      puts [format "vt:   %.2f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end vertex] pin]]]
    }
    if {!$reverted} {
      break
    }
  }
}

# Check that every net keeps its pins and every cell its place
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 962 "$moved nets changed their pins; the routing would no longer fit."
}

# Count the swaps
set by_class [dict create]
foreach {name entry} $swaps {
  lassign $entry from_master to_master
  set inst [$block findInst $name]
  dict incr by_class "[cell_class $inst] [vt_of $from_master] [vt_of $to_master]"
}
set stream [open $::env(REPORTS_DIR)/vt_swaps.txt w]
puts $stream "# Threshold swaps at VT_SLACK_PS $threshold, written by flow/vt_recover.tcl"
foreach name [lsort [dict keys $swaps]] {
  puts $stream "$name [dict get $swaps $name]"
}
close $stream

# Report the result
write_ends vt_setup_after.txt
report_check_types -max_slew -max_capacitance -violators
set setup_after [worst max]
set hold_after [worst min]
set leakage_after [leakage_uw]
puts ""
puts "Threshold recovery"
puts [format "  setup threshold    %8.2f ps" $threshold]
puts [format "  worst setup (SS)   %8.2f ps before, %8.2f ps after" $setup_before $setup_after]
puts [format "  worst hold (FF)    %8.2f ps before, %8.2f ps after (floor %.2f)" $hold_before $hold_after $hold_floor]
puts [format "  leakage at SS      %8.3f uW before, %8.3f uW after" [lindex $leakage_before 0] [lindex $leakage_after 0]]
puts [format "  leakage at FF      %8.3f uW before, %8.3f uW after" [lindex $leakage_before 1] [lindex $leakage_after 1]]
puts "  swaps              [dict size $swaps] kept, [dict get $taken_back max] taken back for setup, [dict get $taken_back min] for hold"
puts "  cells without a same-footprint twin: [expr {[dict size $no_twin] ? $no_twin : "none"}]"
puts [format "  %-8s %-6s %-6s %7s" class from to cells]
foreach key [lsort [dict keys $by_class]] {
  lassign $key class from to
  puts [format "  %-8s %-6s %-6s %7d" $class $from $to [dict get $by_class $key]]
}
puts "  run time           [expr {[clock seconds] - $started}] s"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

# Fail on a loss
set setup_misses [llength [misses max]]
set hold_misses [llength [misses min]]
if {$setup_misses || $setup_after < $setup_floor - $tolerance} {
  utl::error FLW 963 [format "Setup is %.2f ps, and %d ends stay under their floor." $setup_after $setup_misses]
}
if {$hold_misses || $hold_after < $hold_floor - $tolerance} {
  utl::error FLW 964 [format "Hold is %.2f ps, and %d ends stay under %.2f ps." $hold_after $hold_misses $hold_floor]
}

# Write the layout as the fill stage
# Only masters change, so the wires stay as routed; the flow's final report
# and GDS merge run from here.
set result_name [expr {[info exists ::env(VT_RESULT_NAME)] ? $::env(VT_RESULT_NAME) : "6_1_fill"}]
orfs_write_db $::env(RESULTS_DIR)/$result_name.odb
orfs_write_sdc $::env(RESULTS_DIR)/$result_name.sdc
puts "vt: wrote $::env(RESULTS_DIR)/$result_name.odb"
