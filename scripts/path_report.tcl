# Worst paths by class

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: paths: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FAIL: paths: no file $path"
    exit 1
  }
  return $path
}

set corner [need PATHS_CORNER]
set mode [need PATHS_MODE]
set check [need PATHS_CHECK]
set report [need PATHS_REPORT]
file mkdir [file dirname $report]

# Read the routed layout of one corner
# Slack is in the libraries' unit, ps.
puts "paths: reading $::env(PATHS_DEF) at $corner"
foreach lef [need PATHS_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need PATHS_LIBS] {
  read_liberty [need_file $lib]
}
read_def [need_file [need PATHS_DEF]]
read_spef [need_file [need PATHS_SPEF]]

# Read the mode's constraints as the sign-off does
set ::clock_tree_built 1
foreach sdc [need PATHS_SDC] {
  read_sdc [need_file $sdc]
}

# Classes by start and end
# Each class is a set of starts or of ends, so a path can fall in two. Scan
# hops end on a scan flop's SI pin, which the functional case analysis leaves
# timed, and the register classes take only D pins.
proc data_pins {patterns} {
  get_pins [lmap pattern $patterns { string cat $pattern /D }]
}
set classes [list \
  "scan input"       [list -to [get_pins */SI]] \
  "SRAM write"       [list -to [get_pins *u_ram/*]] \
  "SRAM read"        [list -from [get_cells *u_ram]] \
  "reset pin"        [list -from [get_ports {core_rst_n ring_rst_n}]] \
  "reset fan-out"    [list -from [get_cells {core_reset_q* u_core_rst_sync.stage2* u_ring.u_ring_rst_sync.stage2*}]] \
  "crossing"         [list -to [data_pins {u_ring.u_cfg_req_sync.stage1* u_ring.u_st_ack_sync.stage1* u_ring.u_cfg_ack_sync.stage1* u_ring.u_st_req_sync.stage1* u_ring.cfg_core_q* u_ring.status_ring_q*}]] \
  "input port"       [list -from [get_ports {win_* tpl_* desc_* res_ready ring_in ring_shift ring_capture ring_update scan_*}]] \
  "output port"      [list -to [all_outputs]] \
  "lane filter"      [list -to [data_pins {gen_lane*_l1* gen_lane*_l2* gen_lane*_l3* gen_lane*_l4*}]] \
  "lane difference"  [list -to [data_pins {gen_lane*_l5*}]] \
  "cost tree"        [list -to [data_pins {u_cost.*}]] \
  "sorter"           [list -to [data_pins {u_sorter.*}]] \
  "window and issue" [list -to [data_pins {u_window_buffer.* u_hypothesis.*}]]]

set delay [expr {$check eq "setup" ? "max" : "min"}]
set stream [open $report w]
puts $stream "Worst $check path of each class, mode $mode, corner $corner"
puts $stream "Layout $::env(PATHS_DEF)"
puts $stream "Parasitics $::env(PATHS_SPEF)"
puts $stream "Constraints $::env(PATHS_SDC)"
puts $stream ""
puts $stream [format "%-18s %10s  %-9s %-60s %s" class slack_ps R/L/SL startpoint endpoint]

# Count the cells of a path by threshold
# Each cell counts once, at its output pin, and the start's flop with it.
proc threshold_mix {path} {
  set count [dict create R 0 L 0 SL 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {_75t_(R|L|SL)$} $master -> vt]} {
      dict incr count $vt
    }
  }
  return [join [dict values $count] /]
}

# Report each class
foreach {class selection} $classes {
  if {[catch {set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$selection]} message]} {
    puts "FAIL: paths: class $class: $message"
    exit 1
  }
  if {[llength $paths] == 0} {
    puts $stream [format "%-18s %10s  %s" $class none "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set mix [threshold_mix $path]
  puts $stream [format "%-18s %10.1f  %-9s %-60s %s" $class $slack $mix $start $end]
  puts [format "  %-18s %8.1f ps  %s  %s -> %s" $class $slack $mix $start $end]
}

# Append the five worst paths in full
puts $stream ""
close $stream
report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 4 >> $report
puts "paths: wrote $report"
