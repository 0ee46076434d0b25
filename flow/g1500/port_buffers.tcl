# 1,500 MHz grade: input port buffers

# Keep each input's port buffer as its first cell
# In release 1.2 hold repair swapped 351 port buffers for delay cells, so the
# pin capacitance that the top sees differed from pin to pin. Each buffer is
# moved onto its pin's row at the core's edge and set dont_touch, so that the
# repairs put any delay behind it and never resize or remove it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set kept 0
set open 0
set clocks {core_clk ring_clk}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks} {
    continue
  }
  # Skip unread inputs and the scan inputs, which the stitch joins after the tree
  set net [$bterm getNet]
  set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $loads] == 0} {
    incr open
    continue
  }
  if {[llength $loads] != 1} {
    utl::error FLW 930 "Input [$bterm getName] has [llength $loads] loads, not one port buffer."
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 931 "Input [$bterm getName] drives [[$buffer getMaster] getName], not a buffer."
  }

  # Move the buffer to its pin
  # Detailed placement then legalizes it beside the edge.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setDoNotTouch 1
  incr kept
}
puts "Kept $kept input port buffers at their pins, $open inputs without a load."
