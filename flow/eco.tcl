# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef_dir $::env(OBJECTS_DIR)

# Read parasitics
# The sign-off's own SPEF is read where one is given, else the routed layout
# is extracted here.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach {corner file} $::env(ECO_SPEF_FILES) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_dir/eco_before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/eco_before.spef
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note each net's pins and each cell's master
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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Open the routes for edits
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Repair setup and hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(ECO_HOLD_ARGS)

# Legalize new and resized cells alone
# Every other cell is locked, so that its wires stay as they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
utl::info FLW 940 "ECO touched $touched nets."

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
global_connect

# Write the patched layout as the fill stage
# The flow's final report and GDS merge then run again from it.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Check slack on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_dir/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/eco_after.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
