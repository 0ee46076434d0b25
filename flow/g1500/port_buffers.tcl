# 1,500 MHz grade: input port buffers

# Keep each input's port buffer as its first cell
# In release 1.2 hold repair swapped 351 port buffers for delay cells, so the
# pin capacitance that the top sees differed from pin to pin. Each buffer is
# moved onto its pin's row at the core's edge, and the buffer and the net from
# the pin are set dont_touch. The repairs then put any delay behind the buffer,
# since hold repair otherwise inserts its cells at the pin, ahead of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffer_cell BUFx2_ASAP7_75t_R
set kept 0
set added 0
set open 0

# Leave the scan ports until the chains are stitched
# The stitch joins the scan inputs and adds loads to scan_en after the tree,
# and sets port_buffers_scan before it sources this file again.
set scan_ports_now [expr {[info exists ::port_buffers_scan] && $::port_buffers_scan}]

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ring_clk}} {
    continue
  }
  if {!$scan_ports_now && [string match scan_* [$bterm getName]]} {
    continue
  }

  # Skip unread inputs, and the scan inputs before the stitch joins them
  set net [$bterm getNet]
  set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $loads] == 0} {
    incr open
    continue
  }

  # Find the pin's place on the core's edge
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - 2000))}]

  # Add a buffer where the input has none
  # The scan inputs are joined to the first flop of their chain without one.
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set buffer $first
  } else {
    set name [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_net]
    set buffer [$block findInst [get_full_name $name]]
    incr added
  }

  # Move the buffer to its pin and protect it
  # Detailed placement then legalizes it beside the edge.
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept
}
puts "Kept $kept input port buffers at their pins, $added of them added, $open inputs without a load."
