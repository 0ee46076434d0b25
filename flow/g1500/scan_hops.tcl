# 1,500 MHz grade: buffers on long scan hops

# Buffer each scan input that lies far from its driver
# The stitch by leaf joins a flop's QN to the next flop's SI, and where a
# chain moves between leaves that hop can run 70 um across the lanes. The
# wire then loads the functional net of the QN: a lane filter start with a
# 69 um hop drove 16.3 fF at 159 ps of slew, and its 135 ends were 68 ps
# short at global route. A buffer beside the driver takes the hop's wire off
# the functional net, at 0.06 um2 a hop. Hops with no functional load on the
# net are left as they are.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_hop_limit_um 20.0
set scan_hop_cell BUFx2_ASAP7_75t_R
set buffered 0
set far 0

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Find the driving cell and measure the hop
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] < 3} {
    continue
  }
  lassign [inst_center $driver] driver_x driver_y
  lassign [inst_center $inst] load_x load_y
  set hop_um [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]
  if {$hop_um <= $scan_hop_limit_um} {
    continue
  }
  incr far

  # Drive the scan input from a buffer beside the driver
  set pin [get_pins [$inst getName]/SI]
  insert_buffer -buffer_cell $scan_hop_cell -load_pins $pin \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name scan_hop -net_name scan_hop_net
  incr buffered
}
puts "Buffered $buffered of $far scan hops over $scan_hop_limit_um um that share their net with functional loads."
