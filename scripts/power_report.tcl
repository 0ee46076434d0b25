# Power from simulated activity

# Read the layout
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Annotate the wires
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "routed, from $::env(POWER_SPEF)"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "PARASITICS $parasitics"

# Annotate the activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Write the report
report_power -digits 6 > $::env(POWER_REPORT)
set stream [open $::env(POWER_REPORT) a]
puts $stream "\nLayout $::env(POWER_DEF)\nParasitics $parasitics\nActivity $::env(POWER_VCD)"
close $stream
puts "REPORT $::env(POWER_REPORT)"
