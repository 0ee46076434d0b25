# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# Read the synthesized instance names
set synthesized [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name] && $cell ne "module"} {
    dict set synthesized $name 1
  }
}
close $netlist

# Count placed cells by class
set classes {macros scan_flops clock_gates taps scan_outputs repair_buffers ties_and_other synthesized_logic}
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
  } elseif {[string match SDFH* $master_name]} {
    set class scan_flops
  } elseif {[string match ICG* $master_name]} {
    set class clock_gates
  } elseif {[string match TAPCELL* $master_name]} {
    set class taps
  } elseif {[string match scan_out_and_* $name]} {
    set class scan_outputs
  } elseif {[dict exists $synthesized $name]} {
    set class synthesized_logic
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
    set class repair_buffers
  } else {
    set class ties_and_other
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$class ni {macros taps}} {
    incr cells
    if {[regexp {_75t_(R|L|SL)$} $master_name -> vt]} {
      dict incr vt_count $vt
    }
  }
}

set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / double($dbu * $dbu)}]
set used 0.0
foreach class $classes {
  set used [expr {$used + $area($class)}]
}
puts $out [format "%-20s %8s %12s" class cells "area um2"]
foreach class $classes {
  puts $out [format "%-20s %8d %12.1f" $class $count($class) $area($class)]
}
puts $out [format "%-20s %8d" "placed cells" $cells]
dict for {vt number} $vt_count {
  puts $out [format "%-20s %8d %7.1f%%" "cells ${vt}VT" $number [expr {100.0 * $number / $cells}]]
}
puts $out [format "%-20s %12.1f um2" "core area" $core_area]
puts $out [format "%-20s %12.1f%%" "utilization" [expr {100.0 * $used / $core_area}]]

# Check slack at the slow corner
puts $out "\nslow corner"
puts $out [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/3_place_hold_ends.txt
puts [read [open $::env(REPORTS_DIR)/3_place_summary.txt]]
