# Setup slack of every end of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Time with the stage's own parasitics
# Placement has no tree yet, so its clocks stay ideal there.
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 4_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/${stage}_ends.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Write one line an end, as the sign-off's timing table does, slack in ns
set file_name $::env(REPORTS_DIR)/${stage}_ends.tsv
set stream [open $file_name w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
  set slack [expr {[sta::time_sta_ui [$path_end slack]] / 1000.0}]
  set end [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
  set start [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]
  puts $stream [join [list slack max setup 0 [format %.6f $slack] $end $start] \t]
  incr count
}
close $stream
puts "class ends: wrote $count ends to $file_name"
