# Scan chain stitch

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains 8
set strip_width 3.0

# Trace a pin to its port
# Buffers, inverter pairs and clock gates pass the signal on; any other
# driver, or an odd number of inverters, is an error.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      if {$inverted} {
        utl::error FLW 935 "[$iterm getName] sees [[lindex $bterms 0] getName] inverted."
      }
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      utl::error FLW 930 "[$iterm getName] comes through $master [$inst getName]."
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a snake of vertical strips
# The first strip runs north from the south edge, and the count of strips is
# even, so the last one ends at the south edge again.
proc snake_order {flops strip_width} {
  set xs [lmap inst $flops { lindex [center $inst] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
  set strips [expr {max(2, 2 * round($width / (2.0 * $strip_width)))}]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set strip [expr {min($strips - 1, int(($x - $x0) * $strips / $width))}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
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

# Remove a driver that no longer drives anything, and what fed only it
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver $iterm
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Collect the scan flops by clock
set by_clock [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [source_port [$inst findITerm CLK]]
  if {![dict exists $by_clock $root]} {
    utl::error FLW 931 "Flop [$inst getName] is clocked from '$root', not core_clk or ring_clk."
  }
  dict lappend by_clock $root $inst
}

# Cut the core flops into columns
# Chains 0 to 7 take the flops on core_clk and chain 8 those on ring_clk, so no
# chain changes clock. Each core chain covers one column of the core, cut by x
# to equal lengths, and runs up and down it in an even number of strips, so
# that it starts and ends at the south edge beside its scan pins.
set core_flops [dict get $by_clock core_clk]
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {
  list [lindex [center $inst] 0] $inst
}]] { lindex $item 1 }]
set chains {}
set count [llength $by_x]
set strip [expr {round($strip_width * $dbu)}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list core_clk [snake_order [lrange $by_x $first $last] $strip]]
}
lappend chains [list ring_clk [snake_order [dict get $by_clock ring_clk] $strip]]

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
    utl::error FLW 932 "A chain on $clock holds first stages only."
  }
  if {$other != $last} {
    set end [lindex $flops $last]
    lset flops $last [lindex $flops $other]
    lset flops $other $end
  }
  lappend ordered [list $clock $flops]
}

# Stitch the chains
# SDFH has QN only, so each stage inverts. scan_out is the last QN ANDed with
# scan_en, in place of the constant that the RTL drives.
set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), written by the scan stitch after global placement."
puts $chain_file "# A chain line gives index, clock, length, scan input and scan output, and the flops follow"
puts $chain_file "# from scan_in to scan_out by flat instance name. In shift each SDFH drives QN = !SI, and"
puts $chain_file "# scan_out is the last QN ANDed with scan_en."
set index 0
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
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      utl::error FLW 933 "SE of [$inst getName] is not on scan_en."
    }
    set previous [output_net $inst QN]
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }

  # Rename a tie net that still feeds other pins
  # Synthesis shares tie cells, so the net that drove the port can still feed
  # SRAM data bits, and a net named like the port would join them in a netlist.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getITerms]] > 1} {
      $old_net rename "scan_out_tie_$index"
    }
    remove_dead_driver $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_and_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$gate getMaster] getWidth], [$pin_box xMin]))}]
  $gate setLocation $x [$core yMin]
  $gate setPlacementStatus PLACED

  utl::info FLW 934 "Chain $index on $clock: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
  incr index
}
close $chain_file
