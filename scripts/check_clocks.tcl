# Utilization and clock tree figures

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: clocks: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "FAIL: clocks: no file $path"
    exit 1
  }
  return $path
}

set work [need CLOCKS_WORK]
file mkdir $work
set planned [need CLOCKS_PLANNED_UTILIZATION]
foreach name {CLOCKS_DEF CLOCKS_SDC CLOCKS_SPEF} {
  need_file [need $name]
}

# Read the routed layout at SS
puts "clocks: reading $::env(CLOCKS_DEF)"
foreach lef [need CLOCKS_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need CLOCKS_LIBS] {
  read_liberty [need_file $lib]
}
read_def $::env(CLOCKS_DEF)
read_sdc $::env(CLOCKS_SDC)
puts "clocks: reading $::env(CLOCKS_SPEF)"
read_spef $::env(CLOCKS_SPEF)
set_propagated_clock [all_clocks]

# Sum the area of cells, taps and macros
# Fill and decap cells only take up what is left, so they are not counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts [dict create macro 0 tap 0 cell 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts tap
  } else {
    dict incr counts cell
  }
  set used [expr {$used + $area}]
}
if {$core_area <= 0 || [dict get $counts cell] == 0} {
  puts "FAIL: clocks: the layout has no core or no cells"
  exit 1
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "  core %.1f um2, %d cells, %d taps, %d macros, %d fill and decap cells left out" \
  $core_area [dict get $counts cell] [dict get $counts tap] [dict get $counts macro] [dict get $counts fill]]
puts [format "clocks: utilization %.1f%% (%.1f um2 of %.1f um2), planned %s%% at the start of the floorplan, %+.1f points" \
  $utilization $used $core_area $planned [expr {$utilization - $planned}]]

# Report skew and insertion delay per clock
# report_clock_skew fails here when given -clocks, so it reports every clock
# at once and the report is split by its clock headings.
set clocks [lmap clock [get_clocks *] { get_name $clock }]
if {[llength $clocks] == 0} {
  puts "FAIL: clocks: the constraints define no clock"
  exit 1
}
set report [file join $work clock_tree.rpt]
report_clock_skew -setup -digits 1 > $report
report_clock_skew -hold -digits 1 >> $report
foreach clock $clocks {
  report_clock_latency -clocks $clock -digits 1 >> $report
}
set stream [open $report]
set figures [dict create]
set clock ""
set uncertainty 0.0
while {[gets $stream line] >= 0} {
  if {[regexp {^Clock (\S+)$} $line _ clock]} {
    set edge ""
    set uncertainty 0.0
  } elseif {[regexp {^(rise|fall) -> } $line _ edge]} {
  } elseif {[regexp {^\s*(-?[\d.]+) clock uncertainty$} $line _ uncertainty]} {
  } elseif {[regexp {^\s*(-?[\d.]+) (setup|hold) skew$} $line _ value kind]} {
    dict set figures $clock $kind [expr {$value - $uncertainty}]
  } elseif {$edge eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line _ low high]} {
    dict set figures $clock latency [list $low $high]
  }
}
close $stream

# The skews leave out the clock uncertainty, which the report adds in.
set failed 0
puts [format "  %-10s %22s %8s %12s %12s" clock "insertion delay" spread "setup skew" "hold skew"]
foreach clock $clocks {
  set values [expr {[dict exists $figures $clock] ? [dict get $figures $clock] : {}}]
  if {![dict exists $values setup] || ![dict exists $values hold] || ![dict exists $values latency]} {
    puts "  $clock: no skew or latency in $report"
    set failed 1
    continue
  }
  lassign [dict get $values latency] low high
  puts [format "  %-10s %7.1f to %7.1f ps %5.1f ps %9.1f ps %9.1f ps" $clock $low $high \
    [expr {$high - $low}] [dict get $values setup] [dict get $values hold]]
}
puts "clocks: reports in $report, SS corner, routed parasitics"
if {$failed} {
  puts "FAIL: clocks: skew or insertion delay could not be measured"
  exit 1
}
puts "PASS: clocks"
