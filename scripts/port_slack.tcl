# Worst setup slack of each west interface

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: port slack: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FAIL: port slack: no file $path"
    exit 1
  }
  return $path
}

set report [need PORTS_REPORT]
file mkdir [file dirname $report]

# Read the routed layout at SS
puts "port slack: reading $::env(PORTS_DEF)"
foreach lef [need PORTS_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need PORTS_LIBS] {
  read_liberty [need_file $lib]
}
read_def [need_file [need PORTS_DEF]]
read_spef [need_file [need PORTS_SPEF]]

# Read the functional constraints with the budgets asked for
# PORTS_BUDGETS replaces the grade's own budgets, so that the same layout is
# timed against the arrivals of another grade.
set ::clock_tree_built 1
if {[info exists ::env(PORTS_BUDGETS)] && $::env(PORTS_BUDGETS) ne ""} {
  set ::grade_budgets $::env(PORTS_BUDGETS)
}
foreach sdc [need PORTS_SDC] {
  read_sdc [need_file $sdc]
}

# Report each interface's inputs and outputs
set interfaces {
  window     {win_valid win_bank* win_addr* win_last win_data*}  {win_ready}
  template   {tpl_valid tpl_last tpl_data*}                      {tpl_ready}
  descriptor {desc_valid desc_data*}                              {desc_ready}
  result     {res_ready}                                          {res_valid res_data*}
}
set stream [open $report w]
puts $stream "Worst setup slack of each west interface at SS, mode func"
puts $stream "Layout $::env(PORTS_DEF)"
puts $stream "Budgets [expr {[info exists ::grade_budgets] ? $::grade_budgets : {of the constraints}}]"
puts $stream ""
puts $stream [format "%-12s %-7s %10s  %s" interface side slack_ps path]
foreach {interface inputs outputs} $interfaces {
  foreach side {input output} selection [list [list -from [get_ports $inputs]] [list -to [get_ports $outputs]]] {
    if {[catch {set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]} message]} {
      puts "FAIL: port slack: $interface $side: $message"
      exit 1
    }
    if {[llength $paths] == 0} {
      puts "FAIL: port slack: $interface $side has no timed path"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $stream [format "%-12s %-7s %10.1f  %s -> %s" $interface $side $slack $start $end]
    puts [format "  %-12s %-7s %8.1f ps  %s -> %s" $interface $side $slack $start $end]
  }
}
close $stream
puts "port slack: wrote $report"
