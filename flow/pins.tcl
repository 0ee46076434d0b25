# Pins of lopperon_spu

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Read the west pin order
set west_pins {}
set order_file [open $::env(PIN_ORDER_FILE)]
while {[gets $order_file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend west_pins $line
  }
}
close $order_file

# Check the order against the ports
set west_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(win|tpl|desc|res)_} [$bterm getName]]} {
    lappend west_ports [$bterm getName]
  }
}
set missing {}
foreach name $west_ports {
  if {$name ni $west_pins} {
    lappend missing $name
  }
}
set unknown {}
foreach name $west_pins {
  if {$name ni $west_ports} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $west_pins]] != [llength $west_pins]} {
  utl::error FLW 910 "Pin order and ports differ: missing [lrange $missing 0 9], unknown [lrange $unknown 0 9]."
}

# Place the west pins
# They alternate between M4 and M6 and spread evenly from north to south,
# 1 um inside the core's north and south edges.
set north [expr {[$core yMax] / double($dbu) - 1.0}]
set south [expr {[$core yMin] / double($dbu) + 1.0}]
set pitch [expr {($north - $south) / ([llength $west_pins] - 1)}]
set west_x [expr {[$die xMin] / double($dbu)}]
set index 0
foreach name $west_pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_pin -pin_name $name -layer $layer -location [list $west_x [expr {$north - $index * $pitch}]] \
    -force_to_die_boundary
  incr index
}
utl::info FLW 911 [format "Placed %d west pins at a pitch of %.3f um." [llength $west_pins] $pitch]

# Place the south pins
# Each core chain's scan_in and scan_out sit together below the eighth of the
# core that the chain covers, since the chains start and end at the south
# edge. Clock, reset and scan_en lie at the middle of the edge, and the ring's
# pins with chain 8 between chains 5 and 6.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set south_pins {}
foreach chain {0 1 2 3 4 5 6 7} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / 8}]
  lappend south_pins scan_in\[$chain\] [expr {$x - 0.5}] scan_out\[$chain\] [expr {$x + 0.5}]
}
set middle [expr {$core_x0 + $core_width / 2}]
lappend south_pins core_rst_n [expr {$middle - 3}] core_clk $middle scan_en [expr {$middle + 3}]
set x [expr {$core_x0 + 0.71 * $core_width}]
foreach name {ring_rst_n ring_clk ring_in ring_shift ring_capture ring_update ring_out scan_in[8] scan_out[8]} {
  lappend south_pins $name $x
  set x [expr {$x + 1.5}]
}
set south_y [expr {[$die yMin] / double($dbu)}]
foreach {name x} $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $south_y] -force_to_die_boundary
}

# Check that every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 912 "Ports without a pin: [lrange $unplaced 0 9]."
}
