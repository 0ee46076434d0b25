# Extra options for a stage's timing repair

# Append the options in the named variable to every repair of this stage
proc narrow_repair {variable} {
  if {[info commands ::repair_timing_stage] ne ""} {
    return
  }
  rename ::repair_timing_helper ::repair_timing_stage
  proc ::repair_timing_helper {args} "::repair_timing_stage {*}\$args {*}\$::env($variable)"
}
