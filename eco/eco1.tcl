# ECO 1 on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_start.odb 6_eco1_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set tag eco1

# Read the release's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each net's pins and each cell's master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Open the routes for edits
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Read the patched netlist
# Each cell's master and pins are kept by name, and each net's driver.
set netlist_master [dict create]
set netlist_pins [dict create]
set netlist_driver [dict create]
set netlist_ports {}
set netlist [open $::env(ECO_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low port]} {
    if {$high eq ""} {
      lappend netlist_ports $port
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend netlist_ports "$port\[$bit\]"
      }
    }
  } elseif {[regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> master cell]} {
    dict set netlist_master $cell $master
    dict set netlist_pins $cell {}
  } elseif {[regexp {^\s+\.(\w+)\(\\?([^ )]+)\s*\),?$} $line -> pin net]} {
    dict lappend netlist_pins $cell $pin $net
    set mterm [[$db findMaster $master] findMTerm $pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set netlist_driver $net [list $cell $pin]
    }
  }
}
close $netlist
utl::info FLW 950 "Read [dict size $netlist_master] cells of $::env(ECO_NETLIST)."

# Compare the registers by name
proc is_register {master} {
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}
set new_registers {}
dict for {cell master} $netlist_master {
  if {[is_register [$db findMaster $master]] && [$block findInst $cell] eq "NULL"} {
    lappend new_registers $cell
  }
}
set removed_registers {}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]] && ![dict exists $netlist_master [string map {\\ {}} [$inst getName]]]} {
    lappend removed_registers $inst
  }
}
utl::info FLW 951 "New registers: [join $new_registers {, }]."
set removed_names [lmap inst $removed_registers {string map {\\ {}} [$inst getName]}]
utl::info FLW 952 "Removed registers: [join $removed_names {, }]."

# Create the new registers as scan flops
# Each DFFHQNx<n> becomes SDFHx<n> of its Vt, as in the flow's scan swap.
# Clock, scan enable and scan input are joined once they are placed.
set added {}
foreach cell $new_registers {
  set master [dict get $netlist_master $cell]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    utl::error FLW 953 "New register $cell is a $master, which has no scan twin."
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $cell]
  lappend added $inst
}

# Keep the first of equal items, so that edits follow the netlist's order
proc unique {items} {
  set seen [dict create]
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

# Read the changed points
# A register's point is its data pin. A clock gate's is its enable, because
# its test enable is on scan_en in both netlists.
set roots {}
set points [open $::env(ECO_POINTS)]
while {[gets $points line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line cell kind
  # Skip a new register, which the checker lists now and then and which is a
  # root of its own below
  if {$cell in $new_registers} {
    continue
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "Point $cell names no cell of the layout."
  }
  set master [[$inst getMaster] getName]
  if {$kind eq "data" && [is_register [$inst getMaster]]} {
    lappend roots [list $cell D]
  } elseif {$kind eq "input" && [string match ICG* $master]} {
    lappend roots [list $cell ENA]
  } else {
    utl::error FLW 954 "No rule to patch point $kind of $cell ($master)."
  }
}
close $points
foreach cell $new_registers {
  lappend roots [list $cell D]
}
# Sort the pins, so that the copy does not follow the order of the point list
set roots [lsort -unique $roots]

# Copy a net's fan-in cone from the patched netlist
# Registers, clock gates, macros and ports end the cone, and are found in the
# layout by name. The copied gates and their nets get the ECO's tag in front
# of their own name, because the release already uses the netlist's names.
proc tagged {name} {
  return [regsub {[^.]*$} $name "$::tag\\0"]
}
set net_map [dict create]
set copied {}
proc copy_cone {net} {
  global block db netlist_master netlist_pins netlist_driver netlist_ports net_map copied added
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  # Read an input port behind the buffer that the flow put at it, because the
  # sign-off wants a buffer between every port and its logic
  if {$net in $netlist_ports} {
    set mapped [[$block findBTerm $net] getNet]
    foreach iterm [$mapped getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set mapped [$output getNet]
          }
        }
        break
      }
    }
    dict set net_map $net $mapped
    return $mapped
  }
  if {![dict exists $netlist_driver $net]} {
    utl::error FLW 955 "Net $net of the patched netlist has no driver."
  }
  lassign [dict get $netlist_driver $net] cell pin
  set master [$db findMaster [dict get $netlist_master $cell]]
  if {[$master isSequential] || [$master isBlock]} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      utl::error FLW 966 "Cone leaf $cell of the patched netlist is not in the layout."
    }
    set iterm [$inst findITerm $pin]
    set mapped [$iterm getNet]
    if {$mapped eq "NULL"} {
      set mapped [odb::dbNet_create $block [tagged $net]]
      $iterm connect $mapped
    }
    dict set net_map $net $mapped
    return $mapped
  }

  # Copy the gate, outputs first
  set inst [odb::dbInst_create $block $master [tagged $cell]]
  lappend copied $cell
  lappend added $inst
  set inputs {}
  foreach {cell_pin cell_net} [dict get $netlist_pins $cell] {
    set iterm [$inst findITerm $cell_pin]
    if {[$iterm isOutputSignal]} {
      set mapped [odb::dbNet_create $block [tagged $cell_net]]
      $iterm connect $mapped
      dict set net_map $cell_net $mapped
    } else {
      lappend inputs $iterm $cell_net
    }
  }
  foreach {iterm cell_net} $inputs {
    $iterm connect [copy_cone $cell_net]
  }
  return [dict get $net_map $net]
}

# Remove a net's driver if nothing reads the net, and what fed only it
set destroyed [dict create]
proc remove_dead {net} {
  global removed destroyed
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    return
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          return
        }
      }
    } else {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
      $iterm disconnect
      dict set destroyed $output 1
      odb::dbNet_destroy $output
    }
  }
  odb::dbInst_destroy $driver
  foreach input [unique $inputs] {
    remove_dead $input
  }
}

# Join each changed pin to its copied cone
set removed {}
set old_nets {}
foreach root $roots {
  lassign $root cell pin
  set iterm [[$block findInst $cell] findITerm $pin]
  set new_net [copy_cone [dict get [dict get $netlist_pins $cell] $pin]]
  set old_net [$iterm getNet]
  if {$old_net eq $new_net} {
    continue
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old_net
  }
  $iterm connect $new_net
}
utl::info FLW 956 "Copied [llength $copied] gates into [llength $roots] changed pins."

# Remove the dead gates
foreach net [unique $old_nets] {
  remove_dead $net
}

# Take the removed registers off their chains
# What still reads such a register is its scan path, which moves to the net
# that fed its scan input.
foreach inst $removed_registers {
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      utl::info FLW 957 "Scan path of [$inst getName] moves from [[$load getInst] getName]/[[$load getMTerm] getName]."
      $load disconnect
      $load connect $scan_in
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend inputs $net
      $iterm disconnect
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net [unique $inputs] {
    if {$net ne $scan_in} {
      remove_dead $net
    }
  }
}
utl::info FLW 958 "Removed [llength $removed] cells: [join $removed {, }]."

# Place each new cell where its neighbours are
# A cell is put at the mean of the drivers of its inputs and the loads of its
# outputs. One joined only to new cells waits for a later pass, and one with no
# placed neighbour at all goes to the middle of u_ring.
proc placed_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  return [$inst getLocation]
}
proc neighbour_center {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
        lappend points {*}[placed_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [$box xMin] [$box yMin]
    }
  }
  if {![llength $points]} {
    return {}
  }
  set count [expr {[llength $points] / 2}]
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}
set unplaced $added
for {set pass 0} {$pass < 4 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set center [neighbour_center $inst]
    if {![llength $center]} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match u_ring.* [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
      lappend points {*}[$inst getLocation]
    }
  }
  set count [expr {[llength $points] / 2}]
  set center_x [expr {[tcl::mathop::+ {*}[lmap {x y} $points {set x}]] / $count}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap {x y} $points {set y}]] / $count}]
  foreach inst $unplaced {
    $inst setLocation $center_x $center_y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  utl::info FLW 964 "Placed [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]."
}

# Legalize the new cells alone
proc legalize {} {
  global start_cells block
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# Read the release's chains
set chains {}
set chain_file [open $::env(ECO_START_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\w+) \d+ (\S+) (\S+)$} $line -> index clock scan_in scan_out]} {
    lappend chains [dict create index $index clock $clock scan_in $scan_in scan_out $scan_out flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    set chain [lindex $chains end]
    dict lappend chain flops $flop
    lset chains end $chain
  }
}
close $chain_file
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  dict set chain flops [lmap flop [dict get $chain flops] {
    if {$flop in $removed_names} continue
    set flop
  }]
  lset chains $index $chain
}

# Trace a clock net of the patched netlist to its port through clock gates
proc clock_port {net} {
  global netlist_driver netlist_pins netlist_ports
  while {$net ni $netlist_ports} {
    lassign [dict get $netlist_driver $net] cell
    set net [dict get [dict get $netlist_pins $cell] CLK]
  }
  return $net
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# Clock and stitch the new registers
# Each takes the clock and scan enable of the nearest register on the same
# clock net of the patched netlist, and goes into a chain of its own clock
# just ahead of the nearest flop there, so no chain ends on it.
foreach cell $new_registers {
  set inst [$block findInst $cell]
  set clock_net [dict get [dict get $netlist_pins $cell] CLK]
  set sibling ""
  dict for {other pins} $netlist_pins {
    if {$other eq $cell || ![dict exists $pins CLK] || [dict get $pins CLK] ne $clock_net} {
      continue
    }
    set candidate [$block findInst $other]
    if {$candidate eq "NULL" || $other in $new_registers || ![string match SDFH* [[$candidate getMaster] getName]]} {
      continue
    }
    if {$sibling eq "" || [distance $inst $candidate] < [distance $inst $sibling]} {
      set sibling $candidate
    }
  }
  if {$sibling eq ""} {
    utl::error FLW 959 "No register shares the clock net of $cell."
  }
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]

  set clock [clock_port $clock_net]
  set next ""
  foreach chain $chains {
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    foreach flop [dict get $chain flops] {
      set candidate [$block findInst $flop]
      if {$candidate eq "NULL" || $flop in $new_registers} {
        continue
      }
      if {$next eq "" || [distance $inst $candidate] < [distance $inst $next]} {
        set next $candidate
        set next_chain [dict get $chain index]
      }
    }
  }
  if {$next eq ""} {
    utl::error FLW 960 "No chain runs on $clock for $cell."
  }
  set scan_input [$next findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [tagged "${cell}_QN"]]
    [$inst findITerm QN] connect $output
  }
  $scan_input connect $output

  set next_name [string map {\\ {}} [$next getName]]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set position [lsearch -exact [dict get $chain flops] $next_name]
    if {$position >= 0} {
      dict set chain flops [linsert [dict get $chain flops] $position $cell]
      lset chains $index $chain
    }
  }
  utl::info FLW 961 "Stitched $cell on $clock into chain $next_chain ahead of $next_name, clocked with [$sibling getName]."
}

# Write the chains
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), written by ECO 1 from the release's chains."
puts $chain_file "# A chain line gives index, clock, length, scan input and scan output, and the flops follow"
puts $chain_file "# from scan_in to scan_out by flat instance name. In shift each SDFH drives QN = !SI, and"
puts $chain_file "# scan_out is the last QN ANDed with scan_en."
foreach chain $chains {
  set flops [dict get $chain flops]
  puts $chain_file "chain [dict get $chain index] [dict get $chain clock] [llength $flops] [dict get $chain scan_in] [dict get $chain scan_out]"
  foreach flop $flops {
    puts $chain_file "  $flop"
  }
}
close $chain_file

# Read the constraints with the tree in place
# Port delays then count from the mean arrival of the patched tree, and the
# ECO's own constraints add the patch's crossing.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_sdc $::env(ECO_SDC_FILE)

# Repair setup and hold on the new logic
# The release's cells keep their masters and places, so repairs size only the
# new cells and add buffers. The stage reads no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(ECO_HOLD_ARGS)
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect

# Destroy the wires of touched nets
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 962 "ECO 1 touched $touched nets."

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/7_eco1_antennas.log
global_connect

# Write the patched layout as the fill stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Count the changes against the start
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $now $name]} {
    dict incr counts removed
  }
}
utl::info FLW 963 "Cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved]."

# Check slack on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco1_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco1_after.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
