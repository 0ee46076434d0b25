# Path trace in one timer

set ::session trace
set ::prefix TRACE
source [file join [file dirname [info script]] layout_session.tcl]

# Read the layout, constraints and parasitics as given
set corner [need TRACE_CORNER]
set report [need TRACE_REPORT]
file mkdir [file dirname $report]
read_routed_layout $corner $report.sdc

# Report the worst setup path into the pin, with every arc
set pin [need TRACE_PIN]
set stream [open $report w]
puts $stream "# [need TRACE_LABEL]: worst setup path into $pin at $corner"
puts $stream "# layout $::env(TRACE_DEF)"
puts $stream "# constraints $::env(TRACE_SDC)"
puts $stream "# parasitics $::env(TRACE_SPEF)"
close $stream
report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
puts "trace: wrote $report"
