# Synthesis script

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Read slow-corner cells, RVT first
# The first library sets the units (ps, fF). The fakeram comes last, in ns.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Bar cells
# Flops map to DFFHQNx1 to x3 in RVT only, each of which has an SDFH twin of the
# same drive for the scan swap. The RTL instantiates ICGx2, which the flow bars.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQN*_75t_L DFFHQN*_75t_SL}
unset_dont_use ICGx2_ASAP7_75t_R

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart for the counts
set_keep_hierarchy -all -across

# Read wires of the kit
read_lef [glob $platform/lef/asap7_tech_1x_*.lef]
read_lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef]
flow_source $platform/setRC.tcl

read_rtl -top $top {*}$::env(VERILOG_FILES)

# Read the constraints
# They source a helper of the sign-off, and gatesyn reads only in folders that
# it is given, so the helper's folder is taken from the source line.
set helper_dir [file dirname $::env(SDC_FILE)]
set sdc [open $::env(SDC_FILE)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*source\s+(\S+)} $line -> helper]} {
    set helper_dir [file dirname $helper]
  }
}
close $sdc
# The units are kept as modules here, so register names join them with a slash.
set unit_separator /
read_sdc -read_dir $helper_dir $::env(SDC_FILE)

# Leave room for the scan flops
# The flow swaps every flop for its SDFH twin after the floorplan, which adds
# about 45 ps of clock-to-output and setup at the slow corner, so synthesis
# builds against a setup uncertainty that is larger by that much.
# SYNTH_SETUP_MARGIN replaces it for the 1,500 MHz grade, whose area at 70 ps
# would leave the floorplan's utilization band.
set setup_margin 70
if {[info exists ::env(SYNTH_SETUP_MARGIN)] && $::env(SYNTH_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(SYNTH_SETUP_MARGIN)
}
set_clock_uncertainty -setup $setup_margin [get_clocks core_clk]

# Keep instantiated clock gates, also those held open
set clock_gates [get_cells -hierarchical u_icg]
puts "Keeping [llength $clock_gates] clock gates."
set_dont_touch $clock_gates

synthesize

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells_flat.txt
write_netlist -flat -paths $out/$top.v

# Count cells by unit
# Instances of the flat netlist carry their unit's instance name up to the first dot.
set counts [dict create]
set flops 0
set vt_counts [dict create R 0 L 0 SL 0]
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  if {$cell eq "module"} {
    continue
  }
  set unit [lindex [split $name .] 0]
  regsub {\\?\[\d+\\?\]$} $unit {[*]} unit
  if {$unit ni {u_hypothesis u_window_buffer gen_lane[*] u_cost u_sorter u_ring}} {
    set unit top
  }
  dict incr counts $unit
  if {[string match DFF* $cell]} {
    incr flops
  }
  if {[regexp {_75t_(R|L|SL)$} $cell -> vt]} {
    dict incr vt_counts $vt
  }
}
close $netlist

set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-20s %8s %7s" unit cells share]
foreach unit [lsort [dict keys $counts]] {
  set count [dict get $counts $unit]
  puts $report [format "%-20s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-20s %8d" total $total]
puts $report [format "%-20s %8d" flops $flops]
dict for {vt count} $vt_counts {
  puts $report [format "%-20s %8d %6.1f%%" "cells ${vt}VT" $count [expr {100.0 * $count / $total}]]
}
close $report
puts [read [open $out/cells_by_unit.txt]]
