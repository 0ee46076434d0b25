# Clock tree levels and placement

set session tree
set prefix TREE
source [file join [file dirname [info script]] layout_session.tcl]

set report_path [need TREE_REPORT]
set corner [need TREE_CORNER]
file mkdir [file dirname $report_path]
set_thread_count 4

# Read the routed layout
# With TREE_EDGE=pin the ports' driving cells are left out, so that the edge
# stands at the clock pin itself, as in the hand-off views; otherwise the
# sign-off's driver is kept.
set edge [expr {[info exists ::env(TREE_EDGE)] ? $::env(TREE_EDGE) : "driver"}]
if {$edge ni {pin driver}} {
  fail "TREE_EDGE is '$edge', not pin or driver"
}
set corner_sdc [file rootname $report_path].sdc
read_routed_layout $corner $corner_sdc [expr {$edge eq "pin"}]

# Time the tree without the derates
# Every arrival below is nominal, so that levels add up to the insertion delay.
puts "tree: timing at $corner"
sta::unset_timing_derate
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
proc say {text} {
  lappend ::lines $text
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [pin_name $iterm]"
  }
  return $value
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "        -"
  }
  return [format "%6.1f %6.1f to %6.1f" [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc master_counts {insts} {
  set counts [dict create]
  foreach inst $insts {
    regsub {_ASAP7_75t} [[$inst getMaster] getName] {} type
    dict incr counts $type
  }
  return [join [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    format "%s %d" $type $count
  }] ", "]
}

# Walk the tree down from a clock port
# Buffers and clock gates pass the clock on. Flop clock pins and SRAM clock
# pins end a path, and any other pin on a clock net is an error.
proc walk {net drivers} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set type [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && $pin eq "clk"} {
      lappend ::sinks [list sram $iterm $drivers]
      continue
    } elseif {[regexp {^(SDFH|DFF)} $type] && $pin eq "CLK"} {
      lappend ::sinks [list register $iterm $drivers]
      continue
    } elseif {[string match ICG* $type] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^BUF} $type] && $pin eq "A"} {
      set output [$inst findITerm Y]
    } else {
      fail "clock net [$net getName] reaches [pin_name $iterm] ($type)"
    }
    if {[$output getNet] eq "NULL"} {
      fail "[pin_name $output] drives no net"
    }
    walk [$output getNet] [concat $drivers [list $output]]
  }
}

# Name the level of each driver on a path
# Buffers ahead of the first gate belong to the trunk, those between two gates
# to the middle, and those after the last gate to the leaves. On a path with
# no gate, the buffer that drives the clock pin is its leaf.
proc levels {drivers} {
  set gates {}
  foreach driver $drivers {
    lappend gates [string match ICG* [[[$driver getInst] getMaster] getName]]
  }
  set first [lsearch $gates 1]
  set last [lsearch -all $gates 1]
  set last [expr {[llength $last] ? [lindex $last end] : -1}]
  set names {}
  set index 0
  foreach driver $drivers gate $gates {
    set name [[$driver getInst] getName]
    if {$index == 0} {
      if {$gate} {
        fail "the clock reaches gate $name before any buffer"
      }
      lappend names root
    } elseif {$gate} {
      lappend names [expr {[regexp {^u_cg_[^.]*\.u_icg$} $name] ? "coarse" : "fine"}]
    } elseif {$first < 0 && $index == [llength $drivers] - 1} {
      lappend names leaf
    } elseif {$first < 0 || $index < $first} {
      lappend names trunk
    } elseif {$index > $last} {
      lappend names leaf
    } else {
      lappend names middle
    }
    incr index
  }
  return $names
}

set level_names {
  port "port and wire to the root"
  root "root buffer"
  trunk "trunk buffers"
  coarse "coarse gate"
  middle "buffers between the gates"
  fine "fine gate"
  leaf "leaf buffers"
  wire "leaf wire"
}

foreach clock {core_clk ring_clk} {
  puts "tree: tracing $clock"
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  set sinks {}
  walk [$port getNet] {}
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register"
  }
  set root [lindex $sinks 0 2 0]
  if {$root eq ""} {
    fail "$clock has no root buffer"
  }
  set root_input [[$root getInst] findITerm A]

  # Measure each path level by level
  # A level's delay counts from the output of the level before it, so it
  # holds the wire into the level's cells.
  set cells [dict create]
  set exits [dict create]
  set per_path [dict create]
  set rows {}
  set registers {}
  set srams {}
  foreach sink $sinks {
    lassign $sink kind iterm drivers
    if {[lindex $drivers 0] ne $root} {
      fail "[pin_name $iterm] is not behind the root buffer [[$root getInst] getName]"
    }
    set names [levels $drivers]
    set delays [dict create port [arrival $root_input]]
    set before [dict get $delays port]
    set shape {}
    set counts [dict create]
    foreach driver $drivers name $names next [lrange $names 1 end] {
      set time [arrival $driver]
      set sum [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0.0}]
      dict set delays $name [expr {$sum + $time - $before}]
      set before $time
      dict set cells $name [[$driver getInst] getName] [$driver getInst]
      dict incr counts $name
      if {$next ne $name} {
        dict set exits $name [[$driver getInst] getName] $time
        lappend shape $name
      }
    }
    set insertion [arrival $iterm]
    dict set delays wire [expr {$insertion - $before}]
    dict for {name count} $counts {
      dict lappend per_path $name $count
    }
    set row [dict create kind $kind iterm $iterm drivers $drivers names $names \
      delays $delays insertion $insertion shape [join $shape " "]]
    lappend rows $row
    lappend [expr {$kind eq "sram" ? "srams" : "registers"}] $row
  }
  puts "tree: $clock reaches [llength $registers] register and [llength $srams] SRAM clock pins"

  # Report insertion and skew
  set insertions [lmap row $registers { dict get $row insertion }]
  set low [tcl::mathfunc::min {*}$insertions]
  set high [tcl::mathfunc::max {*}$insertions]
  say "$clock at $corner"
  say [format "  register clock pins: %d, insertion min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
    [llength $registers] $low [mean $insertions] $high [expr {$high - $low}]]
  if {[llength $srams]} {
    set sram_times [lmap row $srams { dict get $row insertion }]
    say [format "  SRAM clock pins: %d, arrival min %.1f, mean %.1f, max %.1f ps" \
      [llength $srams] [tcl::mathfunc::min {*}$sram_times] [mean $sram_times] [tcl::mathfunc::max {*}$sram_times]]
    foreach row [lsort -command {apply {{a b} {
      string compare [pin_name [dict get $a iterm]] [pin_name [dict get $b iterm]]
    }}} $srams] {
      say [format "    %-44s %6.1f ps  through %s" [string map {\\ {}} [pin_name [dict get $row iterm]]] \
        [dict get $row insertion] [string map {\\ {}} [[[lindex [dict get $row drivers] end] getInst] getName]]]
    }
  }
  say ""

  # Report the levels
  say "  Levels from the port to the clock pins (arrival at each level's output, ps, over its last cells)"
  say [format "  %-28s %6s %9s %22s  %s" level cells "per path" "mean, min to max" types]
  foreach {name label} $level_names {
    if {$name eq "port"} {
      say [format "  %-28s %6s %9s %22s  %s" $label - - [spread [list [arrival $root_input]]] \
        "port [$port getName]"]
      continue
    }
    if {$name eq "wire"} {
      say [format "  %-28s %6s %9s %22s  %s" $label - - [spread $insertions] "register clock pins"]
      continue
    }
    if {![dict exists $cells $name]} {
      say [format "  %-28s %6d" $label 0]
      continue
    }
    set insts [dict values [dict get $cells $name]]
    set counts [dict get $per_path $name]
    set per [expr {[tcl::mathfunc::min {*}$counts] == [tcl::mathfunc::max {*}$counts] ? [lindex $counts 0] \
      : "[tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"}]
    say [format "  %-28s %6d %9s %22s  %s" $label [llength $insts] $per \
      [spread [dict values [dict get $exits $name]]] [master_counts $insts]]
  }
  say ""

  # Share the insertion among the levels
  set shapes [dict create]
  foreach row $registers {
    dict lappend shapes [dict get $row shape] $row
  }
  set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::shapes $b]] - [llength [dict get $::shapes $a]]}
  }}} [dict keys $shapes]]
  say "  Register paths by the levels they pass (insertion mean, min to max, ps)"
  foreach shape $order {
    set group [dict get $shapes $shape]
    say [format "    %6d  %-40s %s" [llength $group] $shape [spread [lmap row $group { dict get $row insertion }]]]
  }
  say ""
  say "  Share of insertion by level on each kind of register path (mean ps and share)"
  set header [format "  %-28s" level]
  foreach shape $order {
    append header [format " %15s" "[llength [dict get $shapes $shape]] paths"]
  }
  say $header
  set header [format "  %-28s" ""]
  foreach shape $order {
    set letters [lmap name [lrange [split $shape] 1 end] { string map {trunk t coarse c middle m fine f leaf l} $name }]
    append header [format " %15s" [join $letters " "]]
  }
  say $header
  foreach {name label} [concat $level_names [list insertion insertion]] {
    set line [format "  %-28s" $label]
    foreach shape $order {
      set group [dict get $shapes $shape]
      set total [mean [lmap row $group { dict get $row insertion }]]
      if {$name eq "insertion"} {
        append line [format " %15s" [format "%.1f 100%%" $total]]
      } elseif {$name in {port wire} || $name in [split $shape]} {
        set value [mean [lmap row $group { dict get $row delays $name }]]
        append line [format " %15s" [format "%.1f %4.1f%%" $value [expr {100.0 * $value / $total}]]]
      } else {
        append line [format " %15s" -]
      }
    }
    say $line
  }
  say "  The columns name the levels passed after the root: t trunk, c coarse gate, m buffers between"
  say "  the gates, f fine gate, l leaf buffers."
  say ""

  # Place the root buffer and the gates
  lassign [box_center [[$root getInst] getBBox]] x y
  lassign [box_center [[lindex [$port getBPins] 0] getBBox]] port_x port_y
  say [format "  Placement (um): port %s at %.2f, %.2f, root buffer %s (%s) at %.2f, %.2f" [$port getName] \
    $port_x $port_y [[$root getInst] getName] [regsub {_ASAP7_75t} [[[$root getInst] getMaster] getName] {}] $x $y]
  set gate_sinks [dict create]
  foreach row $rows {
    foreach driver [dict get $row drivers] name [dict get $row names] {
      if {$name in {coarse fine}} {
        dict lappend gate_sinks [[$driver getInst] getName] [box_center [[dict get $row iterm] getBBox]]
      }
    }
  }
  set fine_distances {}
  set coarse_rows {}
  foreach {name insts} [list coarse [expr {[dict exists $cells coarse] ? [dict values [dict get $cells coarse]] : {}}] \
      fine [expr {[dict exists $cells fine] ? [dict values [dict get $cells fine]] : {}}]] {
    foreach inst $insts {
      set points [dict get $gate_sinks [$inst getName]]
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set cx [mean $xs]
      set cy [mean $ys]
      lassign [box_center [$inst getBBox]] gx gy
      set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
      if {$name eq "coarse"} {
        lappend coarse_rows [format "    %-18s %8.2f %8.2f %6d %8.2f %8.2f  %6.1f to %6.1f, %6.1f to %6.1f %8.1f" \
          [regsub {\.u_icg$} [$inst getName] {}] $gx $gy [llength $points] $cx $cy \
          [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $distance]
      } else {
        lappend fine_distances [list $distance [string map {\\ {}} [$inst getName]] [llength $points]]
      }
    }
  }
  if {[llength $coarse_rows]} {
    say "  Coarse gates, their clock pins' centroid and bounding box, and the Manhattan distance to the centroid"
    say [format "    %-18s %8s %8s %6s %8s %8s  %-30s %8s" gate x y sinks "sink x" "sink y" "sinks x range, y range" distance]
    foreach line [lsort $coarse_rows] {
      say $line
    }
  }
  if {[llength $fine_distances]} {
    set sorted [lsort -real -decreasing -index 0 $fine_distances]
    say [format "  Fine gates: %d, %.1f clock pins each on average, Manhattan distance from gate to its pins' centroid mean %.1f um, worst:" \
      [llength $fine_distances] [mean [lmap item $fine_distances { lindex $item 2 }]] \
      [mean [lmap item $fine_distances { lindex $item 0 }]]]
    foreach item [lrange $sorted 0 2] {
      say [format "    %-56s %6.1f um, %d pins" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
    }
  }
  say ""
}

set stream [open $report_path w]
puts $stream "Clock tree of [$block getName] at $corner"
puts $stream "Generated by scripts/clock_tree_report.tcl from $::env(TREE_DEF),"
puts $stream "$::env(TREE_SPEF) and $corner_sdc, with the $corner libraries."
if {$edge eq "pin"} {
  puts $stream "Arrivals are nominal rising-edge arrivals from an ideal edge at the clock pin, with no driving cell and the derates off."
} else {
  puts $stream "Arrivals are nominal rising-edge arrivals from the clock port, driven by the sign-off's driving cell, with the derates off."
}
puts $stream ""
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "tree: report in $report_path"
