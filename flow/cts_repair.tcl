# Timing repair after the clock tree

# Buffer the scan outputs
# The scan stitch drives each scan_out port straight from its AND gate, and
# buffer_ports leaves those ports without a buffer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  regsub -all {\W+} [$bterm getName] _ stem
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${stem}_buffer -net_name ${stem}_driver]
  set_dont_touch $buffer
  utl::info FLW 941 "Buffered output [$bterm getName] behind [$driver getName]."
}

# Read the constraints with the tree in place
# Port delays then count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
