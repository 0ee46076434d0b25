# Slack through named pins and between named registers

set ::session slack
set ::prefix SLACK
source [file join [file dirname [info script]] layout_session.tcl]

set corner [need SLACK_CORNER]
set check [need SLACK_CHECK]
set report [need SLACK_REPORT]
file mkdir [file dirname $report]
read_routed_layout $corner $report.sdc
set delay [expr {$check eq "setup" ? "max" : "min"}]

# Find the worst path of one selection
# Each row names its start and end and the slack in ps. A selection that
# matches nothing, or has no constrained path, fails the run.
proc worst_path {label selection} {
  if {[catch {set paths [find_timing_paths -path_delay $::delay -group_path_count 1 {*}$selection]} message]} {
    fail "$label: $message"
  }
  if {[llength $paths] == 0} {
    fail "$label: no constrained path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%-34s %9.1f  %s -> %s" $label $slack $start $end]
}

set stream [open $report w]
puts $stream "# $check slack at $corner, mode func, in ps"
puts $stream "# layout $::env(SLACK_DEF)"
puts $stream "# parasitics $::env(SLACK_SPEF)"
puts $stream [format "%-34s %9s  %s" item slack path]

# Report each pin: paths through an output pin, into an input pin
foreach {label pin} [need SLACK_PINS] {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    fail "$label: $pin matches [llength $pins] pins"
  }
  set direction [get_property $pins direction]
  set selection [expr {$direction eq "output" ? [list -through $pins] : [list -to $pins]}]
  puts $stream [worst_path $label $selection]
}

# Report each register class: from the starts' clock pins to the ends' data pins
if {[info exists ::env(SLACK_CLASSES)]} {
  foreach {label starts ends} $::env(SLACK_CLASSES) {
    set from [get_pins -quiet [lmap pattern $starts { string cat $pattern /CLK }]]
    set to [get_pins -quiet [lmap pattern $ends { string cat $pattern /D }]]
    if {[llength $from] == 0 || [llength $to] == 0} {
      fail "$label: [llength $from] starts and [llength $to] ends"
    }
    puts $stream [worst_path "$label ([llength $from] to [llength $to])" [list -from $from -to $to]]
  }
}
close $stream
puts "slack: wrote $report"
