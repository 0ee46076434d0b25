# Scan chain stitch by clock tree leaf

# The flow sources this inside a procedure, so shared state is global.
global block core_chains flops_of children weight position cost
set block [ord::get_db_block]
set core_chains 8

# Trace a clock pin up the tree
# Returns the port and the drivers from the root down to the leaf. Buffers,
# inverters and clock gates pass the clock on; any other driver is an error.
proc tree_path {iterm} {
  set net [$iterm getNet]
  set drivers {}
  set inverted 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      if {$inverted} {
        utl::error FLW 965 "[$iterm getName] sees [[lindex $bterms 0] getName] inverted."
      }
      return [list [[lindex $bterms 0] getName] [lreverse $drivers]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend drivers [$inst getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      utl::error FLW 960 "[$iterm getName] is clocked through $master [$inst getName]."
    }
  }
  utl::error FLW 961 "[$iterm getName] has no clock port above it."
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Build each clock's tree
# A node is a driver on the tree, keyed by name. It holds the flops on its
# output net (one leaf) and its child drivers, and the sum of its flops'
# positions, from which a subtree's centre follows.
set roots [dict create]
set flops_of [dict create]
set children [dict create]
set weight [dict create]
set position [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [tree_path [$inst findITerm CLK]] port drivers
  if {$port ni {core_clk ring_clk}} {
    utl::error FLW 962 "Flop [$inst getName] is clocked from $port, not core_clk or ring_clk."
  }
  set parent "port:$port"
  dict set roots $port $parent
  foreach node $drivers {
    if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
      dict lappend children $parent $node
    }
    set parent $node
  }
  dict lappend flops_of $parent $inst
  lassign [center $inst] x y
  foreach node [concat [list "port:$port"] $drivers] {
    if {![dict exists $weight $node]} {
      dict set weight $node 0
      dict set position $node {0 0}
    }
    dict incr weight $node
    lassign [dict get $position $node] sum_x sum_y
    dict set position $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}

proc subtree_center {node} {
  lassign [dict get $::position $node] sum_x sum_y
  set count [dict get $::weight $node]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Walk a tree depth first
# Each node visits its own leaf and its subtrees in nearest-first order from
# where the walk stands, and a leaf's flops go the same way, so that a chain
# finishes one leaf before it moves to the next and moves between leaves as
# close to the leaves' common driver as it can.
proc walk {node here_name order_name} {
  upvar 1 $here_name here $order_name order
  set items {}
  if {[dict exists $::flops_of $node]} {
    lappend items [list leaf [dict get $::flops_of $node]]
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      lappend items [list node $child]
    }
  }
  while {[llength $items]} {
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      lassign $item kind what
      if {$kind eq "leaf"} {
        set sum_x 0
        set sum_y 0
        foreach inst $what {
          lassign [center $inst] x y
          incr sum_x $x
          incr sum_y $y
        }
        set point [list [expr {$sum_x / [llength $what]}] [expr {$sum_y / [llength $what]}]]
      } else {
        set point [subtree_center $what]
      }
      set gap [distance $here $point]
      if {$best < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lassign [lindex $items $best] kind what
    set items [lreplace $items $best $best]
    if {$kind eq "node"} {
      walk $what here order
      continue
    }
    set left $what
    while {[llength $left]} {
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach inst $left {
        set gap [distance $here [center $inst]]
        if {$nearest_distance < 0 || $gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
        incr index
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order $inst
      set here [center $inst]
    }
  }
}

# Order the flops of each clock
# The walks start at the south-west corner of the core.
set core [$block getCoreArea]
set walks [dict create]
foreach port {core_clk ring_clk} {
  if {![dict exists $roots $port]} {
    utl::error FLW 963 "No scan flop is clocked from $port."
  }
  set here [list [$core xMin] [$core yMin]]
  set order {}
  walk [dict get $roots $port] here order
  dict set walks $port $order
}

# Pin positions of a chain
proc pin_point {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 964 "No port $name."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut the core walk into chains
# The cuts fall at equal counts, so lengths differ by one flop at most. Each
# piece goes to the chain whose pins are nearest its ends, in the direction
# that puts its first flop nearer scan_in, and the best of all assignments is
# taken (8! orders).
set core_walk [dict get $walks core_clk]
set count [llength $core_walk]
set pieces {}
for {set piece 0} {$piece < $core_chains} {incr piece} {
  set first [expr {$piece * $count / $core_chains}]
  set last [expr {($piece + 1) * $count / $core_chains - 1}]
  lappend pieces [lrange $core_walk $first $last]
}
set cost [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set in_point [pin_point "scan_in\[$chain\]"]
  set out_point [pin_point "scan_out\[$chain\]"]
  for {set piece 0} {$piece < $core_chains} {incr piece} {
    set head [center [lindex $pieces $piece 0]]
    set tail [center [lindex $pieces $piece end]]
    set forward [expr {[distance $in_point $head] + [distance $out_point $tail]}]
    set backward [expr {[distance $in_point $tail] + [distance $out_point $head]}]
    dict set cost $chain,$piece [expr {min($forward, $backward)}]
    dict set reverse $chain,$piece [expr {$backward < $forward}]
  }
}
proc best_assignment {chain used} {
  if {$chain == $::core_chains} {
    return [list 0 {}]
  }
  set best {}
  for {set piece 0} {$piece < $::core_chains} {incr piece} {
    if {$piece in $used} {
      continue
    }
    lassign [best_assignment [expr {$chain + 1}] [concat $used $piece]] rest tail
    set total [expr {[dict get $::cost $chain,$piece] + $rest}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [concat $piece $tail]]
    }
  }
  return $best
}
lassign [best_assignment 0 {}] total assignment
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set piece [lindex $assignment $chain]
  set flops [lindex $pieces $piece]
  if {[dict get $reverse $chain,$piece]} {
    set flops [lreverse $flops]
  }
  lappend chains [list core_clk $flops]
}
lappend chains [list ring_clk [dict get $walks ring_clk]]

# Keep synchronizer first stages off chain ends
# Such a flop swaps places with the nearest one before it that is no first stage.
proc first_stage {inst} {
  return [regexp {\.stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}
set ordered {}
foreach item $chains {
  lassign $item clock flops
  set last [expr {[llength $flops] - 1}]
  set other $last
  while {$other >= 0 && [first_stage [lindex $flops $other]]} {
    incr other -1
  }
  if {$other < 0} {
    utl::error FLW 966 "A chain on $clock holds first stages only."
  }
  if {$other != $last} {
    set end [lindex $flops $last]
    lset flops $last [lindex $flops $other]
    lset flops $other $end
  }
  lappend ordered [list $clock $flops]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a tie that no longer drives anything
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
    }
    odb::dbInst_destroy $driver
  }
}

# Trace an enable pin through buffers and inverter pairs to its port
proc enable_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [expr {$inverted ? "" : [[lindex $bterms 0] getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Count hops by leaf
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Stitch the chains
# SDFH has QN only, so each stage inverts. scan_out is the last QN ANDed with
# scan_en, in place of the constant that the RTL drives.
set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), written by the scan stitch by clock tree leaf after the tree is built."
puts $chain_file "# A chain line gives index, clock, length, scan input and scan output, and the flops follow"
puts $chain_file "# from scan_in to scan_out by flat instance name. In shift each SDFH drives QN = !SI, and"
puts $chain_file "# scan_out is the last QN ANDed with scan_en."
set index 0
set same_leaf 0
set other_leaf 0
foreach item $ordered {
  lassign $item clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  puts $chain_file "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  set previous_leaf ""
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 967 "SI of [$inst getName] is already connected."
    }
    $si connect $previous
    if {[enable_port [$inst findITerm SE]] ne "scan_en"} {
      utl::error FLW 968 "SE of [$inst getName] is not on scan_en."
    }
    set leaf [leaf_of $inst]
    if {$previous_leaf ne ""} {
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      } else {
        incr other_leaf
      }
    }
    set previous_leaf $leaf
    set previous [output_net $inst QN]
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }

  # Drive scan_out from the chain
  # Synthesis shares tie cells, so the net that drove the port can still feed
  # SRAM data bits, and is renamed then.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getITerms]] > 1} {
      $old_net rename "scan_out_tie_$index"
    }
    remove_dead_tie $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_and_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], [$pin_box xMin]))}]
  $gate setLocation $x [$core yMin]
  $gate setPlacementStatus PLACED

  utl::info FLW 969 "Chain $index on $clock: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
  incr index
}
close $chain_file
utl::info FLW 970 "Scan hops: $same_leaf on one leaf, $other_leaf between leaves."
