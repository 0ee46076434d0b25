# Hand-off constraints

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set work $::env(VIEWS_WORK)
set sources $::env(VIEW_CONSTRAINTS)
file mkdir $views $work

# Read the routed layout at this corner
puts "views: $mode mode at $corner corner, reading $::env(VIEW_DEF)"
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without the port driver
# The hand-off delays count from the edge at the macro's own clock pins, and a
# driver on the clock ports would move that edge.
set ::clock_tree_built 1
set ::port_driver ""
foreach source $sources {
  read_sdc $source
}

# Measure the mean register clock arrival of each clock
set arrivals {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    error "views: $clock has no propagated arrival at any register"
  }
  dict set arrivals $clock $mean
  puts [format "views: %s mean register clock arrival %.2f ps at %s" $clock $mean $corner]
}
set stream [open [file join $work arrival_${mode}_$corner.txt] w]
dict for {clock mean} $arrivals {
  puts $stream "$clock $mean"
}
close $stream

# Read the whole object list of a constraint
proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[lindex $object 0] eq "object"} {
      lappend names {*}[lrange $object 2 end]
    } else {
      lappend names {*}[object_names $object]
    }
  }
  return $names
}

# Record the constraints as the timer holds them
# A safe interpreter reads the timer's own write_sdc, so that every value is
# already worked out. A command this script does not know stops it.
proc record_object {kind args} {
  list object $kind {*}[concat {*}$args]
}

proc record_command {command args} {
  lappend ::recorded [list $command $args $::command_text]
  return
}

proc recorded_constraints {path} {
  set ::recorded {}
  set reader [interp create -safe]
  foreach kind {ports pins cells clocks lib_cells} {
    $reader alias get_$kind record_object $kind
  }
  foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_max_delay
                   set_false_path set_case_analysis set_timing_derate set_load set_input_delay set_output_delay} {
    $reader alias $command record_command $command
  }
  set stream [open $path]
  set text ""
  foreach line [split [read $stream] \n] {
    if {$text eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      continue
    }
    append text $line \n
    if {[string match {*\\} $line] || ![info complete $text]} {
      continue
    }
    set ::command_text [string trimright $text]
    if {[catch {$reader eval $text} message]} {
      error "views: cannot carry over '[lindex [split $text] 0]' from $path: $message"
    }
    set text ""
  }
  close $stream
  interp delete $reader
  return $::recorded
}

# Read the reason comments of the timing exceptions
# Each exception in the sources has its comment lines right above it.
proc exception_reasons {sources} {
  set reasons {}
  foreach source $sources {
    set stream [open $source]
    set comment {}
    foreach line [split [read $stream] \n] {
      set line [string trim $line]
      if {[string match "#*" $line]} {
        lappend comment $line
        continue
      }
      if {[regexp {^(set_max_delay|set_false_path)\s} $line -> command]} {
        set ends {}
        foreach side {from to} {
          set patterns {}
          set search [string map [list SIDE $side] {-SIDE \[(?:registers|get_ports|get_cells|get_pins) ([^\]]+)\]}]
          if {[regexp -- $search $line -> found]} {
            set patterns [string map {\{ "" \} ""} $found]
          }
          lappend ends $patterns
        }
        lappend reasons [list $command [regexp {\s-hold\s} $line] {*}$ends $comment]
      }
      set comment {}
    }
    close $stream
  }
  return $reasons
}

proc matches_all {names patterns} {
  if {![llength $names]} {
    return [expr {![llength $patterns]}]
  }
  foreach name $names {
    set found 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Name the interface of a port
proc interface_of {port} {
  switch -glob -- $port {
    win_* { return "Window write" }
    tpl_* { return "Template" }
    desc_* { return "Descriptor" }
    res_* { return "Result" }
    *_rst_n { return "Resets" }
    ring_* { return "Configuration ring" }
    scan_* { return "Scan" }
    default { return "Other ports" }
  }
}

# Write ports compactly, a whole bus as name[*]
proc port_list {ports} {
  global bus_width
  set buses {}
  set singles {}
  foreach port $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend singles $port
    }
  }
  set words [lsort -dictionary $singles]
  dict for {bus bits} $buses {
    if {[llength $bits] == $bus_width($bus)} {
      lappend words "$bus\[*\]"
    } else {
      foreach bit [lsort -integer $bits] {
        lappend words "$bus\[$bit\]"
      }
    }
  }
  return "\[get_ports {[join [lsort -dictionary $words] { }]}\]"
}

proc fmt {value} {
  format %.2f $value
}

proc without {names removed} {
  set skip {}
  foreach name $removed {
    dict set skip $name 1
  }
  lmap name $names { if {[dict exists $skip $name]} continue; set name }
}

# Write the SDC from the slow session with both corners' means
if {$corner eq "slow"} {
  set fast_file [file join $work arrival_${mode}_fast.txt]
  if {![file exists $fast_file]} {
    error "views: no FF mean arrivals in $fast_file, so the fast session must run first"
  }
  set stream [open $fast_file]
  set fast_arrivals [string trim [read $stream]]
  close $stream
  foreach clock [dict keys $arrivals] {
    if {![dict exists $fast_arrivals $clock]} {
      error "views: $fast_file has no mean arrival of $clock"
    }
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      incr bus_width($bus)
    }
  }

  set written [file join $work written_$mode.sdc]
  write_sdc -no_timestamp -digits 4 $written
  set reasons [exception_reasons $sources]

  # Sort the recorded commands
  set clocks {}
  set derates {}
  set exceptions {}
  set cases {}
  set loads {}
  set delays {}
  foreach entry [recorded_constraints $written] {
    lassign $entry command arguments text
    switch -- $command {
      current_design {}
      create_clock - set_clock_uncertainty - set_propagated_clock {
        lappend clocks $text
      }
      set_timing_derate {
        lappend derates $text
      }
      set_max_delay - set_false_path {
        set from {}
        set to {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
          switch -- [lindex $arguments $index] {
            -from { set from [object_names [list [lindex $arguments [incr index]]]] }
            -to { set to [object_names [list [lindex $arguments [incr index]]]] }
          }
        }
        set hold [expr {"-hold" in $arguments}]
        set found {}
        set index 0
        foreach reason $reasons {
          lassign $reason source_command source_hold from_patterns to_patterns
          if {$source_command eq $command && $source_hold == $hold
              && [matches_all $from $from_patterns] && [matches_all $to $to_patterns]} {
            lappend found $index
          }
          incr index
        }
        if {[llength $found] != 1} {
          error "views: [llength $found] exceptions of the sources match '[lindex [split $text \n] 0]' from [lindex $from 0]"
        }
        lappend exceptions [list $found [lindex $reasons $found 4] $text]
      }
      set_case_analysis {
        lassign $arguments value objects
        foreach port [object_names [list $objects]] {
          dict lappend cases $value $port
        }
      }
      set_load {
        if {[llength $arguments] != 3 || [lindex $arguments 0] ne "-pin_load"} {
          error "views: cannot carry over '$text'"
        }
        foreach port [object_names [list [lindex $arguments 2]]] {
          dict lappend loads [lindex $arguments 1] $port
        }
      }
      set_input_delay - set_output_delay {
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        set value [lindex $arguments 0]
        set clock ""
        set side ""
        set reference ""
        set ports {}
        for {set index 1} {$index < [llength $arguments]} {incr index} {
          set word [lindex $arguments $index]
          switch -- $word {
            -clock { set clock [object_names [list [lindex $arguments [incr index]]]] }
            -min - -max { set side [string range $word 1 end] }
            -add_delay {}
            -reference_pin { set reference [object_names [list [lindex $arguments [incr index]]]] }
            default {
              if {[string match "-*" $word] || $index != [llength $arguments] - 1} {
                error "views: cannot carry over '$text'"
              }
              set ports [object_names [list $word]]
            }
          }
        }
        if {$clock eq "" || $side eq "" || ![llength $ports]} {
          error "views: cannot carry over '$text'"
        }
        # Resolve a delay counted from the reference register
        # It then counts from the edge at the clock pin: the mean arrival at SS
        # goes with -max and that at FF with -min, added for an input and taken
        # off for an output, whose required time moves with the capture clock.
        if {$reference ne ""} {
          set mean [expr {$side eq "max" ? [dict get $arrivals $clock] : [dict get $fast_arrivals $clock]}]
          set value [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
        }
        foreach port $ports {
          if {[dict exists $delays $port clock] && [dict get $delays $port clock] ne $clock} {
            error "views: $port has delays on two clocks, which this file does not carry"
          }
          dict set delays $port direction $direction
          dict set delays $port clock $clock
          dict set delays $port $side [fmt $value]
        }
      }
    }
  }

  # Group the port delays by interface
  set groups {}
  dict for {port delay} $delays {
    foreach side {max min} {
      if {![dict exists $delay $side]} {
        error "views: $port has no -$side delay"
      }
    }
    set key [list [interface_of $port] [dict get $delay direction] [dict get $delay clock] \
      [dict get $delay max] [dict get $delay min]]
    dict lappend groups $key $port
  }

  # Write the file
  set sdc [file join $views ${design}_$mode.sdc]
  set stream [open $sdc w]
  set clock_names [dict keys $arrivals]
  puts $stream "# Lopperon-SPU $mode mode, port delays counted from the clock edge at the macro's [join $clock_names { and }] pins"
  puts $stream "# Generated by flow/views_sdc.tcl from [join $sources { and }] on [file tail $::env(VIEW_DEF)]"
  puts $stream "# with [file tail $::env(VIEW_SPEF)]. Do not edit."
  puts $stream "#"
  puts $stream "# Mean register clock arrival, midway between early and late, from the clock pin:"
  dict for {clock mean} $arrivals {
    puts $stream [format "#   %-9s %7.2f ps at SS, %7.2f ps at FF" $clock $mean [dict get $fast_arrivals $clock]]
  }
  puts $stream "# An input's -max delay is its budget plus the SS mean and its -min delay the FF mean."
  puts $stream "# An output's -max delay is its budget less the SS mean and its -min delay the FF mean negated."
  puts $stream "# Time setup at SS and hold at FF with these delays. At the other corner each check is off by"
  puts $stream "# the difference of the two means, pessimistic on inputs and optimistic on outputs."
  puts $stream "# The sign-off counts from one register near the mean with its derated arrival instead, and"
  puts $stream "# it drives the inputs with a buffer, which is left out here as in the timing views."
  puts $stream ""
  puts $stream "set_units -time ps -capacitance fF"

  puts $stream "\n# Clocks"
  puts $stream [join $clocks \n]

  puts $stream "\n# On-chip variation"
  puts $stream [join $derates \n]

  if {[dict size $cases]} {
    puts $stream "\n# Constant inputs of the $mode mode"
    dict for {value ports} $cases {
      puts $stream "set_case_analysis $value [port_list $ports]"
    }
  }

  puts $stream "\n# Port loads"
  set inputs [lmap port [all_inputs] { get_full_name $port }]
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  dict for {value ports} $loads {
    set value [format %g $value]
    foreach {group all} [list {[all_inputs]} $inputs {[all_outputs]} $outputs] {
      if {[llength $all] && ![llength [without $all $ports]]} {
        puts $stream "set_load -pin_load $value $group"
        set ports [without $ports $all]
      }
    }
    if {[llength $ports]} {
      puts $stream "set_load -pin_load $value [port_list $ports]"
    }
  }

  foreach interface {"Window write" Template Descriptor Result "Configuration ring" Resets Scan "Other ports"} {
    set lines {}
    foreach direction {input output} {
      dict for {key ports} $groups {
        lassign $key group_interface group_direction clock max min
        if {$group_interface ne $interface || $group_direction ne $direction} continue
        set list [port_list $ports]
        lappend lines "set_${direction}_delay -clock $clock -max $max $list"
        lappend lines "set_${direction}_delay -clock $clock -min $min $list"
      }
    }
    if {[llength $lines]} {
      puts $stream "\n# $interface"
      puts $stream [join $lines \n]
    }
  }

  puts $stream "\n# Timing exceptions"
  foreach exception [lsort -integer -index 0 $exceptions] {
    lassign $exception index comment text
    puts $stream ""
    foreach line $comment {
      puts $stream $line
    }
    puts $stream $text
  }
  close $stream
  puts "views: wrote $sdc, [dict size $delays] ports with delays, [llength $exceptions] exceptions"
}
