# Hand-off views

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
file mkdir $views

# Read the routed design
read_db $results/6_final.odb

# Read one corner only
# With both corners loaded, the fast view would take the slow corner's clock to
# output and hide hold misses at the top.
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}

# Read the constraints without the port driver
# The driver names a cell of the slow library, and its delay would be counted
# into every arc of the view.
set ::port_driver ""
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $results/6_final.spef

# Apply the timer settings that the variant asks for
if {[info exists ::env(VIEWS_TIMER_TCL)] && $::env(VIEWS_TIMER_TCL) ne ""} {
  source $::env(VIEWS_TIMER_TCL)
}

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
