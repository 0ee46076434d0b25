# Extra options for a stage's timing repair

# Append the options in the named variable to every repair of this stage
# The cells in REPAIR_FREE_CELLS are freed just before each repair, because
# the stage sets the flow's dont-use list again after its hooks.
proc narrow_repair {variable} {
  if {[info commands ::repair_timing_stage] ne ""} {
    return
  }
  rename ::repair_timing_helper ::repair_timing_stage
  proc ::repair_timing_helper {args} "
    if {\[info exists ::env(REPAIR_FREE_CELLS)\] && \$::env(REPAIR_FREE_CELLS) ne {}} {
      unset_dont_use \[get_lib_cells \$::env(REPAIR_FREE_CELLS)\]
    }
    ::repair_timing_stage {*}\$args {*}\$::env($variable)
  "
}
