# Repair by class and scan hops

set session repair
set prefix REPAIR
source [file join [file dirname [info script]] layout_session.tcl]

set report_path [need REPAIR_REPORT]
set corner [need REPAIR_CORNER]
need_file [need REPAIR_CHAINS]
file mkdir [file dirname $report_path]
set_thread_count 4

# Read the routed layout
set corner_sdc [file rootname $report_path]_$corner.sdc
read_routed_layout $corner $corner_sdc

set block [ord::get_db_block]
set lines {}
proc say {text} {
  lappend ::lines $text
}

proc count_of {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_hold {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc share {count} {
  return [format "%6.2f%%" [expr {100.0 * $count / $::placed}]]
}

# Count the placed standard cells
# Taps, fill and decap cells and the SRAMs are left out, as in the
# utilization figure of the clock check.
set placed 0
set left_out [dict create tap 0 fill 0 macro 0]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr left_out fill
  } elseif {[$master isBlock]} {
    dict incr left_out macro
  } elseif {[string match TAPCELL* $name]} {
    dict incr left_out tap
  } else {
    incr placed
    lappend cells $inst
  }
}
if {$placed == 0} {
  fail "the layout has no standard cells"
}
puts "repair: $placed placed standard cells"

# Sort cells into repair classes by name and master
set classes [dict create]
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t} $master {} type
  if {[is_hold $inst]} {
    set class hold
  } elseif {[regexp {^(rebuffer|split)\d} $name]} {
    set class setup
  } elseif {[regexp {^remap\d} $name]} {
    set class rebuilt
  } elseif {[regexp {^(input|output)\d} $name _ side]} {
    set class $side
  } elseif {[regexp {^load_slew\d} $name]} {
    set class slew
  } elseif {[regexp {^scan_out_\d+__buffer} $name]} {
    set class scan_out
  } elseif {[regexp {^(clkbuf|clkload)} $name]} {
    set class clock
  } elseif {[string match TIE* $master]} {
    set class tie
  } elseif {[string match ICG* $master]} {
    set class [expr {[regexp {^u_cg_[^.]*\.u_icg$} $name] ? "coarse" : "fine"}]
  } else {
    continue
  }
  dict lappend classes $class $inst
  dict incr types($class) $type
}
foreach class {hold setup rebuilt input output slew scan_out tie clock coarse fine} {
  if {![dict exists $classes $class]} {
    dict set classes $class {}
    set types($class) {}
  }
}

# Tag the clock cells with their clock
proc tag_clock {net clock} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    dict set ::on_clock [$inst getName] $clock
    if {$out ne "NULL"} {
      tag_clock $out $clock
    }
  }
}
set on_clock [dict create]
foreach clock {core_clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  tag_clock [$port getNet] $clock
}

# Classify the end of each hold buffer
proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  set type [$master getName]
  if {[regexp {^input\d} [$inst getName]] || ([regexp {^BUF} $type] && [llength [[$iterm getNet] getBTerms]])} {
    return port
  }
  if {[string match SDFH* $type] || [string match DFF* $type]} {
    switch -- $pin {
      SI { return scan }
      D { return data_d }
      SE { return data_se }
    }
  }
  return data_logic
}

# Trace the hold buffer chains
# A chain starts at a hold buffer whose input is not driven by another hold
# buffer and takes in every hold buffer behind it. Its class is that of the
# pins it ends on, and a chain that ends on pins of two classes is mixed.
set hold_cells [dict get $classes hold]
set chain_length [dict create]
set chain_class [dict create]
set buffer_class [dict create]
set chain_start [dict create]
set mixed_ends [dict create]
foreach inst $hold_cells {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    fail "hold buffer [$inst getName] has no input net"
  }
  set source [driver $input]
  if {$source ne "" && [is_hold [$source getInst]]} {
    continue
  }
  if {$source eq ""} {
    set start [expr {[llength [$input getBTerms]] ? "input port" : "undriven"}]
  } else {
    set from [$source getInst]
    set from_name [$from getName]
    set from_type [[$from getMaster] getName]
    if {[regexp {^input\d} $from_name]} {
      set start "input port buffer"
    } elseif {[regexp {^(SDFH|DFF)} $from_type]} {
      set start "flop [[$source getMTerm] getName]"
    } elseif {[regexp {^(rebuffer|split)\d} $from_name]} {
      set start "setup repair buffer"
    } elseif {[[$from getMaster] isBlock]} {
      set start "SRAM output"
    } else {
      set start "other logic"
    }
  }
  dict incr chain_start $start
  set members {}
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue member]
    lappend members $member
    set output [[$member findITerm Y] getNet]
    if {$output eq "NULL"} {
      fail "hold buffer [$member getName] has no output net"
    }
    if {[llength [$output getBTerms]]} {
      lappend ends port
    }
    foreach iterm [loads $output] {
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends [end_class $iterm]
      }
    }
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] == 0} {
    fail "hold chain from [$inst getName] ends on no pin"
  }
  set class [expr {[llength $ends] == 1 ? [lindex $ends 0] : "mixed"}]
  if {$class eq "mixed"} {
    dict incr mixed_ends [join $ends " and "]
  }
  dict incr chain_length [llength $members]
  dict incr chain_class $class
  dict incr buffer_class $class [llength $members]
}
set traced [tcl::mathop::+ 0 {*}[dict values $buffer_class]]
if {$traced != [llength $hold_cells]} {
  fail "traced $traced of [llength $hold_cells] hold buffers from the chain starts"
}
puts "repair: [llength $hold_cells] hold buffers in [tcl::mathop::+ {*}[dict values $chain_length]] chains"

# Read the scan chains
puts "repair: reading $::env(REPAIR_CHAINS)"
set by_name [dict create]
foreach inst $cells {
  dict set by_name [plain [$inst getName]] $inst
}
set chains {}
set stream [open $::env(REPAIR_CHAINS)]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line _ index clock length scan_in scan_out]} {
    lappend chains [dict create index $index clock $clock length $length scan_in $scan_in \
      scan_out $scan_out flops {}]
  } elseif {[regexp {^\s+(\S+)$} $line _ flop] && [llength $chains]} {
    if {![dict exists $by_name $flop]} {
      fail "line $line_number: no flop $flop in the layout"
    }
    set chain [lindex $chains end]
    dict lappend chain flops [dict get $by_name $flop]
    lset chains end $chain
  } else {
    fail "line $line_number of $::env(REPAIR_CHAINS) does not parse: $line"
  }
}
close $stream
if {[llength $chains] != 9} {
  fail "[llength $chains] chains listed, 9 expected"
}

# Walk a scan input back to the pin that drives it
# Only buffers and inverter pairs may sit between, and each hold buffer passed
# is counted. Setup repair splits some QN nets with inverter pairs.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set holds 0
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set source [list port [[lindex [$net getBTerms] 0] getName] $holds]
      break
    }
    set driver_pin [driver $net]
    if {$driver_pin eq ""} {
      fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver_pin getInst]
    set type [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $type]} {
      if {[is_hold $inst]} {
        incr holds
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $type]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $type] && [[$driver_pin getMTerm] getName] eq "QN"} {
      set source [list flop $inst $holds]
      break
    } else {
      fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven through $type [$inst getName]"
    }
  }
  if {$net eq "NULL"} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
  }
  if {$inverted} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] sees its source inverted"
  }
  return $source
}

# Confirm each chain in the netlist
# Spare flops stand with their output open and join no chain
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set output [$inst findITerm QN]
    if {[string match spare_* [$inst getName]] && [$output getNet] eq "NULL"} {
      continue
    }
    incr scan_flops
  }
}
set listed 0
set port_holds [dict create]
foreach chain $chains {
  set index [dict get $chain index]
  set flops [dict get $chain flops]
  if {[llength $flops] != [dict get $chain length]} {
    fail "chain $index lists [llength $flops] flops under a length of [dict get $chain length]"
  }
  lassign [scan_source [[lindex $flops 0] findITerm SI]] kind source holds
  if {$kind ne "port" || [plain $source] ne [dict get $chain scan_in]} {
    fail "chain $index does not start at [dict get $chain scan_in]"
  }
  dict set port_holds $index $holds
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [scan_source [$inst findITerm SI]] kind source holds
      if {$kind ne "flop" || $source ne $previous} {
        fail "chain $index: SI of [$inst getName] does not come from [$previous getName]"
      }
    }
    if {[dict exists $on_clock [$inst getName]]} {
      fail "flop [$inst getName] sits in the clock tree"
    }
    set previous $inst
  }
  set gate [$block findInst "scan_out_and_$index"]
  if {$gate eq "NULL"} {
    fail "chain $index has no scan_out_and_$index"
  }
  lassign [scan_source [$gate findITerm A]] kind source holds
  if {$kind ne "flop" || $source ne $previous} {
    fail "chain $index does not end at scan_out_and_$index"
  }
  incr listed [llength $flops]
}
if {$listed != $scan_flops} {
  fail "the chains hold $listed flops and the layout $scan_flops scan flops"
}
puts "repair: 9 chains confirmed, $listed flops"

# Trace a clock pin back to its port
# The path lists the driving pins from the port down, and is kept by leaf net.
proc clock_path {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[[$iterm getInst] getName] has no clock"
  }
  set leaf [$net getName]
  if {[dict exists $::clock_paths $leaf]} {
    return [dict get $::clock_paths $leaf]
  }
  set drivers {}
  while {![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq ""} {
      fail "clock net [$net getName] has no driver"
    }
    set inst [$source getInst]
    set type [[$inst getMaster] getName]
    if {[string match ICG* $type]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $type]} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "clock of [[$iterm getInst] getName] comes through $type [$inst getName]"
    }
    set drivers [linsert $drivers 0 $source]
    if {$net eq "NULL"} {
      fail "clock of [[$iterm getInst] getName] ends at [$inst getName]"
    }
  }
  set found [list [[lindex [$net getBTerms] 0] getName] $leaf $drivers]
  dict set ::clock_paths $leaf $found
  return $found
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival_at {iterm side} {
  set value [get_property [sta_pin $iterm] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# Note the clock path of each flop
set clock_paths [dict create]
set tree [dict create]
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    lassign [clock_path [$inst findITerm CLK]] root leaf drivers
    if {$root ne [dict get $chain clock]} {
      fail "[$inst getName] in chain [dict get $chain index] is clocked from '$root'"
    }
    dict set tree [$inst getName] [list $leaf $drivers]
  }
}

# Time the hops with the sign-off constraints
# The hold check sees the capture clock late and the launch clock early, less
# the pessimism on their common path, which is the late less the early arrival
# at the pin where the two clock paths part.
puts "repair: timing at $corner"
report_worst_slack -min -digits 1
set hold_slack [dict create]
set early [dict create]
set late [dict create]
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    dict set early $name [arrival_at $clock_pin min]
    dict set late $name [arrival_at $clock_pin max]
    dict set hold_slack $name [get_property [get_pins "$name/SI"] slack_min]
  }
}
set hop_shape [dict create]
set common_pessimism [dict create]
foreach chain $chains {
  set previous ""
  foreach inst [dict get $chain flops] {
    if {$previous ne ""} {
      set capture [lindex [dict get $tree [$inst getName]] 1]
      set launch [lindex [dict get $tree [$previous getName]] 1]
      set common -1
      foreach one $capture other $launch {
        if {$one ne $other || $one eq ""} {
          break
        }
        incr common
      }
      if {$common < 0} {
        fail "[$previous getName] and [$inst getName] share no clock buffer"
      }
      set pin [lindex $capture $common]
      set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      if {![dict exists $common_pessimism $key]} {
        dict set common_pessimism $key [expr {[arrival_at $pin max] - [arrival_at $pin min]}]
      }
      set above [expr {max([llength $capture], [llength $launch]) - 1 - $common}]
      dict set hop_shape [$inst getName] [list $above [dict get $common_pessimism $key]]
    }
    set previous $inst
  }
}

# Time the clock arrivals without the derates
puts "repair: timing at $corner without derates"
sta::unset_timing_derate
report_worst_slack -min -digits 1
set arrival [dict create]
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    dict set arrival [$inst getName] [arrival_at [$inst findITerm CLK] max]
  }
}

# Collect the hops
set hops {}
set chain_rows {}
foreach chain $chains {
  set flops [dict get $chain flops]
  set leaves [lsort -unique [lmap inst $flops { lindex [dict get $tree [$inst getName]] 0 }]]
  set row [dict create same 0 other 0 same_holds 0 other_holds 0 leaves [llength $leaves]]
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [scan_source [$inst findITerm SI]] kind source holds
      set name [$inst getName]
      set launch [$previous getName]
      lassign [dict get $hop_shape $name] above pessimism
      set kind [expr {$above == 0 ? "same" : "other"}]
      set nominal [expr {[dict get $arrival $name] - [dict get $arrival $launch]}]
      set checked [expr {[dict get $late $name] - [dict get $early $launch] - $pessimism}]
      lappend hops [list $kind $nominal $checked $above $holds [dict get $hold_slack $name]]
      dict incr row $kind
      dict incr row ${kind}_holds $holds
    }
    set previous $inst
  }
  lappend chain_rows $row
}
puts "repair: [llength $hops] hops timed"

proc quantile {sorted fraction} {
  set count [llength $sorted]
  return [lindex $sorted [expr {min($count - 1, int($fraction * $count))}]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Write the report
say "Repair by class and scan hops of [$block getName]"
say "Generated by scripts/repair_report.tcl from $::env(REPAIR_DEF), $::env(REPAIR_CHAINS),"
say "$::env(REPAIR_SPEF) and $corner_sdc, with the $corner libraries."
say ""
say "Placed standard cells"
say [format "  %d cells: every DEF component except %d taps, %d fill and decap cells and %d macros." \
  $placed [dict get $left_out tap] [dict get $left_out fill] [dict get $left_out macro]]
say "  Shares below are of these $placed cells."
say ""

say "Cells by class"
say [format "  %-44s %6s %8s  %s" class count share masters]
proc class_row {label insts types} {
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $types]
  set masters [join [lmap {type count} [lrange $sorted 0 11] { format "%s %d" $type $count }] ", "]
  if {[llength $sorted] > 12} {
    set rest [tcl::mathop::+ {*}[lmap {type count} [lrange $sorted 12 end] { set count }]]
    append masters ", $rest in [expr {[llength $sorted] / 2 - 6}] more types"
  }
  say [format "  %-44s %6d %8s  %s" $label [llength $insts] [share [llength $insts]] $masters]
}
class_row "hold buffers and delay cells (hold*)" [dict get $classes hold] $types(hold)
class_row "setup repair buffers (rebuffer*, split*)" [dict get $classes setup] $types(setup)
class_row "setup repair, rebuilt gates (remap*)" [dict get $classes rebuilt] $types(rebuilt)
class_row "input port buffers (input*)" [dict get $classes input] $types(input)
class_row "output port buffers (output*)" [dict get $classes output] $types(output)
class_row "slew and fanout buffers (load_slew*)" [dict get $classes slew] $types(slew)
class_row "scan output buffers (scan_out_*_buffer*)" [dict get $classes scan_out] $types(scan_out)
class_row "tie cells (TIE*)" [dict get $classes tie] $types(tie)
class_row "clock buffers (clkbuf*, clkload*)" [dict get $classes clock] $types(clock)
class_row "clock gates, coarse (top-level u_cg_*)" [dict get $classes coarse] $types(coarse)
class_row "clock gates, fine (inside units)" [dict get $classes fine] $types(fine)
set design [expr {[llength [dict get $classes input]] + [llength [dict get $classes output]] \
  + [llength [dict get $classes slew]] + [llength [dict get $classes scan_out]]}]
set setup [expr {[llength [dict get $classes setup]] + [llength [dict get $classes rebuilt]]}]
set gates [expr {[llength [dict get $classes coarse]] + [llength [dict get $classes fine]]}]
say [format "  %-44s %6d %8s" "setup repair in all" $setup [share $setup]]
say [format "  %-44s %6d %8s" "design repair in all" $design [share $design]]
say [format "  %-44s %6d %8s" "clock gates in all" $gates [share $gates]]
say "  Tie cells are left out of the design repair, though most are copies that it placed."
say ""

say "Clock cells by clock"
set by_clock [dict create]
foreach class {clock coarse fine} {
  foreach inst [dict get $classes $class] {
    set clock [expr {[dict exists $on_clock [$inst getName]] ? [dict get $on_clock [$inst getName]] : "none"}]
    set part [expr {$class eq "clock" ? ([string match clkbuf_leaf_* [$inst getName]] ? "clkbuf_leaf* buffers" : "other clkbuf* buffers") : "$class gates"}]
    dict incr by_clock "$clock $part"
  }
}
dict for {key count} $by_clock {
  say [format "  %-30s %6d" $key $count]
}
set units [dict create]
foreach inst [dict get $classes fine] {
  set name [plain [$inst getName]]
  regsub {^(gen_lane)\[\d+\].*} $name {\1} unit
  regsub {^(u_[a-z_]+)\..*} $unit {\1} unit
  dict incr units $unit
}
say "  fine gates by unit: [join [lmap {unit count} $units { format "%s %d" $unit $count }] {, }]"
say "  coarse gates: [join [lsort [lmap inst [dict get $classes coarse] { regsub {\.u_icg$} [$inst getName] {} }]] {, }]"
say ""

say "Hold buffers by the pin their chain ends on"
say "  A chain is traced from each hold buffer whose input no hold buffer drives, through every"
say "  hold buffer it feeds, to the pins that are not hold buffers. Every hold buffer of a chain"
say "  takes the chain's class."
set labels {
  scan "scan inputs (SI of a scan flop)"
  data_d "data, D of a flop"
  data_se "data, SE of a scan flop"
  data_logic "data, other logic"
  sram "SRAM inputs (fakeram7_64x256 pins)"
  port "ports (output port, or the buffer after an input port)"
  mixed "mixed (ends in two classes)"
}
say [format "  %-56s %7s %8s %8s" class buffers share chains]
foreach {class label} $labels {
  say [format "  %-56s %7d %8s %8d" $label [count_of $buffer_class $class] \
    [share [count_of $buffer_class $class]] [count_of $chain_class $class]]
}
say [format "  %-56s %7d %8s %8d" "all" [llength $hold_cells] [share [llength $hold_cells]] \
  [tcl::mathop::+ {*}[dict values $chain_length]]]
if {[dict size $mixed_ends]} {
  say "  Mixed chains end on: [join [lmap {ends count} $mixed_ends { format "%s %d" $ends $count }] {, }]"
}
say "  Chains by length: [join [lmap {length count} [lsort -stride 2 -integer -index 0 $chain_length] { format "%d: %d" $length $count }] {, }]"
say "  Chains start at: [join [lmap {start count} [lsort -stride 2 -integer -index 1 -decreasing $chain_start] { format "%s %d" $start $count }] {, }]"
say ""

say "Scan chains"
say "  Each chain is confirmed on the layout's connectivity: scan_in reaches the first SI, every"
say "  SI comes from the QN of the flop before it through buffers only, and the last QN reaches"
say "  scan_out_and. A leaf is the net that drives a flop's CLK pin."
say [format "  %5s %-9s %6s %7s %9s %10s %11s %10s %11s" chain clock length leaves "in holds" "same hops" "same holds" "other hops" "other holds"]
foreach chain $chains row $chain_rows {
  say [format "  %5d %-9s %6d %7d %9d %10d %11d %10d %11d" [dict get $chain index] [dict get $chain clock] \
    [llength [dict get $chain flops]] [dict get $row leaves] [dict get $port_holds [dict get $chain index]] \
    [dict get $row same] [dict get $row same_holds] [dict get $row other] [dict get $row other_holds]]
}
say "  in holds are the hold buffers between the scan_in port and the first SI."
say ""

say "Scan hops at $corner"
say "  A hop runs from a flop's QN to the next flop's SI. Two clock arrival differences, capture"
say "  less launch, are given in ps: nominal, with the derates off, and as the hold check sees"
say "  it, capture late less launch early less the pessimism that the timer removes on the common"
say "  clock path. The hold slack at SI is from the sign-off constraints with their derates."
set figures [dict create]
foreach kind {same other} {
  set selected [lsearch -all -inline -index 0 $hops $kind]
  set holds [lmap hop $selected { lindex $hop 4 }]
  set buffered [llength [lsearch -all -not -exact $holds 0]]
  set total [tcl::mathop::+ 0 {*}$holds]
  dict set figures $kind [dict create hops [llength $selected] holds $total \
    per_hop [expr {[llength $selected] ? double($total) / [llength $selected] : 0.0}]]
  set label [expr {$kind eq "same" ? "same leaf" : "different leaves"}]
  say "  $label: [llength $selected] hops, $total hold buffers ([format %.2f [dict get $figures $kind per_hop]] a hop), $buffered hops buffered"
  if {[llength $selected] == 0} {
    continue
  }
  foreach {field title} {1 "nominal difference" 2 "difference at the hold check" 5 "hold slack at SI"} {
    set values [lsort -real [lmap hop $selected { lindex $hop $field }]]
    say [format "    %-29s min %6.1f, 10%% %6.1f, median %6.1f, mean %6.1f, 90%% %6.1f, max %6.1f" \
      $title [lindex $values 0] [quantile $values 0.1] [quantile $values 0.5] [mean $values] \
      [quantile $values 0.9] [lindex $values end]]
  }
}
say ""

say "  Hops by the tree level where the two clock paths part (0 is the same leaf)"
say [format "  %8s %8s %10s %8s %14s %14s" levels hops buffers "a hop" "nominal mean" "at check mean"]
set by_level [dict create]
set level_rate [dict create]
foreach hop $hops {
  lassign $hop kind nominal checked above holds
  dict lappend by_level $above $hop
}
foreach above [lsort -integer [dict keys $by_level]] {
  set selected [dict get $by_level $above]
  set total [tcl::mathop::+ 0 {*}[lmap hop $selected { lindex $hop 4 }]]
  dict set level_rate $above [expr {double($total) / [llength $selected]}]
  say [format "  %8d %8d %10d %8.2f %14.1f %14.1f" $above [llength $selected] $total \
    [dict get $level_rate $above] [mean [lmap hop $selected { lindex $hop 1 }]] \
    [mean [lmap hop $selected { lindex $hop 2 }]]]
}
say ""

say "  Hops and hold buffers by the difference at the hold check (5 ps bins)"
say [format "  %16s %10s %11s %7s %11s %12s %7s" "difference ps" "same hops" "same holds" "a hop" "other hops" "other holds" "a hop"]
set bins [dict create]
foreach hop $hops {
  lassign $hop kind nominal checked above holds
  set bin [expr {5 * int(floor($checked / 5.0))}]
  dict incr bins "$bin $kind hops"
  dict incr bins "$bin $kind holds" $holds
}
foreach bin [lsort -integer -unique [lmap key [dict keys $bins] { lindex $key 0 }]] {
  set row [list [format "%5d to %4d" $bin [expr {$bin + 5}]]]
  foreach kind {same other} {
    set count [count_of $bins "$bin $kind hops"]
    set holds [count_of $bins "$bin $kind holds"]
    lappend row $count $holds [expr {$count ? [format %.2f [expr {double($holds) / $count}]] : "-"}]
  }
  say [format "  %16s %10d %11d %7s %11d %12d %7s" {*}$row]
}
say ""

# Estimate a stitch by leaf
# Hops inside a leaf keep the measured buffers of a same-leaf hop, and each
# chain keeps one hop between leaves for each leaf it moves into. Those hops
# take the measured rate of all hops between leaves, or, at best, that of
# hops between leaves that part one level up.
set same_rate [dict get $figures same per_hop]
set other_rate [dict get $figures other per_hop]
set best_rate [expr {[dict exists $level_rate 1] ? [dict get $level_rate 1] : $other_rate}]
set now [expr {[dict get $figures same holds] + [dict get $figures other holds]}]
set crossings 0
set all_hops 0
foreach chain $chains row $chain_rows {
  incr crossings [expr {[dict get $row leaves] - 1}]
  incr all_hops [expr {[llength [dict get $chain flops]] - 1}]
}
set inside [expr {$all_hops - $crossings}]
set estimate [expr {$inside * $same_rate + $crossings * $other_rate}]
set best [expr {$inside * $same_rate + $crossings * $best_rate}]
say "Estimate for chains stitched by leaf after the tree"
say [format "  now: %d hops, %d on the same leaf and %d between leaves, %d hold buffers on them" \
  $all_hops [dict get $figures same hops] [dict get $figures other hops] $now]
say [format "  by leaf: %d hops between leaves (leaves per chain less one, summed), %d inside a leaf" \
  $crossings $inside]
say [format "  at %.3f buffers a hop inside a leaf and %.3f a hop between leaves: %.0f hold buffers," \
  $same_rate $other_rate $estimate]
say [format "  or %.0f at %.3f a hop between leaves that part one level up" $best $best_rate]
say [format "  about %.0f scan-input hold buffers fewer (%.0f%% of those on scan hops, %s of the placed cells)" \
  [expr {$now - $estimate}] [expr {$now ? 100.0 * ($now - $estimate) / $now : 0.0}] \
  [string trim [share [expr {round($now - $estimate)}]]]]
say "  The stitch is unchanged. The hold buffers between scan_in and the first SI are left out."

set stream [open $report_path w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "repair: report in $report_path"
