# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set sdc_stage [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $stage}]
load_design $stage.odb $sdc_stage.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set summary_file $::env(REPORTS_DIR)/${stage}_summary.txt

# Estimate or extract parasitics
# Routed stages are extracted once and the SPEF is read for each corner, so
# that both corners see the wires.
set routed [expr {[string match 5_\[23\]_* $stage] || [string match 5_route $stage] || [string match 6_* $stage]}]
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/${stage}_report.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics extracted
} elseif {[string match 3_* $stage]} {
  estimate_parasitics -placement
  set parasitics placement
} elseif {[string match 4_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set parasitics placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set parasitics "global routes"
}

# Read the synthesized instance names
set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST_FILES)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name] && $cell ne "module"} {
    dict set synthesized $name 1
  }
}
close $netlist

# Count cells by class
# Buffers are told apart by what they drive and by the prefix that each step
# gives its new cells.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

set classes {macros scan_flops clock_gates clock_buffers hold_buffers repair_buffers
  scan_outputs synthesized_logic other_logic taps fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set vt_count [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set class macros
  } elseif {[string match TAPCELL* $master_name]} {
    set class taps
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set class fill
  } elseif {[string match SDFH* $master_name]} {
    set class scan_flops
  } elseif {[string match ICG* $master_name]} {
    set class clock_gates
  } elseif {[string match scan_out_and_* $name]} {
    set class scan_outputs
  } elseif {[dict exists $synthesized $name]} {
    set class synthesized_logic
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && [drives_clock $inst]} {
    set class clock_buffers
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && [regexp -nocase {hold} $name]} {
    set class hold_buffers
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
    set class repair_buffers
  } else {
    set class other_logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$class ni {macros taps fill}} {
    incr cells
    if {[regexp {_75t_(R|L|SL)$} $master_name -> vt]} {
      dict incr vt_count $vt
    }
  }
}

set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / double($dbu * $dbu)}]
set used 0.0
set cell_area 0.0
foreach class $classes {
  if {$class ne "fill"} {
    set used [expr {$used + $area($class)}]
  }
  if {$class ni {macros taps fill}} {
    set cell_area [expr {$cell_area + $area($class)}]
  }
}

set out [open $summary_file w]
puts $out "stage $stage, parasitics from $parasitics\n"
puts $out [format "%-20s %8s %12s" class cells "area um2"]
foreach class $classes {
  puts $out [format "%-20s %8d %12.1f" $class $count($class) $area($class)]
}
puts $out [format "%-20s %8d %12.1f" "placed cells" $cells $cell_area]
dict for {vt number} $vt_count {
  puts $out [format "%-20s %8d %7.1f%%" "cells ${vt}VT" $number [expr {100.0 * $number / $cells}]]
}
puts $out [format "%-20s %12.1f um2" "core area" $core_area]
puts $out [format "%-20s %12.1f%%" "utilization" [expr {100.0 * $used / $core_area}]]

# Report slack by corner
# The worst slack is the least of the group ends that report_checks lists.
proc worst_slack {corner delay} {
  set file $::env(OBJECTS_DIR)/worst_slack.txt
  report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end > $file
  set text [read [open $file]]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
puts $out ""
foreach corner {slow fast} {
  puts $out [format "%-6s setup wns %8s ps   hold wns %8s ps" $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}
puts $out [format "setup tns %.1f ps (all corners)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold tns  %.1f ps (all corners)" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Report clock latency and skew
if {![string match 3_* $stage]} {
  set file $::env(OBJECTS_DIR)/clock_report.txt
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $file
    puts $out "\n$corner corner\n[string trim [read [open $file]]]"
    report_clock_skew -corner $corner -digits 1 > $file
    puts $out [string trim [read [open $file]]]
    report_clock_skew -hold -corner $corner -digits 1 > $file
    puts $out [string trim [read [open $file]]]
  }
}
close $out

# Write the paths
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/${stage}_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/${stage}_hold_ends.txt
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/${stage}_hold_slow_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/${stage}_limits.txt
puts [read [open $summary_file]]

# Write the setup slack of every end, as the sign-off's timing table does
# REPORT_ENDS asks for it, in ns with the end and its start (make g1500-classes).
if {[info exists ::env(REPORT_ENDS)] && $::env(REPORT_ENDS) ne ""} {
  set ends_file $::env(REPORTS_DIR)/${stage}_ends.tsv
  set stream [open $ends_file w]
  set end_count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set slack [expr {[sta::time_sta_ui [$path_end slack]] / 1000.0}]
    set end [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
    set start [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]
    puts $stream [join [list slack max setup 0 [format %.6f $slack] $end $start] \t]
    incr end_count
  }
  close $stream
  puts "stage report: wrote $end_count ends to $ends_file"
}
