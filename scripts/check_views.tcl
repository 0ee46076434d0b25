# Timer sessions of the views check

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "views: no file $path"
    exit 1
  }
  return $path
}

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

set kind [need VIEWS_CHECK_KIND]
set result [need VIEWS_CHECK_RESULT]
file delete $result
foreach library [need VIEWS_CHECK_LIBS] {
  read_liberty [need_file $library]
}

if {$kind eq "flat"} {
  # Read the final layout as the timing views were written
  foreach lef [need VIEWS_CHECK_LEFS] {
    read_lef [need_file $lef]
  }
  read_def [need_file [need VIEWS_CHECK_DEF]]
  read_spef [need_file [need VIEWS_CHECK_SPEF]]
  set ::clock_tree_built 1
  set ::port_driver ""
  read_sdc [need_file [need VIEWS_CHECK_SDC]]
  puts "views: flat timing of the layout, [llength [get_ports *]] ports"

  # Look for paths where the views carry no arc
  set stream [open $result.part w]
  set probes [open [need_file [need VIEWS_CHECK_PROBES]]]
  set count 0
  foreach line [split [read $probes] \n] {
    if {[llength $line] != 2} continue
    lassign $line port delay
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set found [llength [find_timing_paths $side [get_ports $port] -path_delay $delay]]
    puts $stream [list probe $port $delay [expr {$found ? "timed" : "untimed"}]]
    incr count
  }
  close $probes
  puts "views: looked for $count paths without an arc in the views"

  # Work out an input's setup and hold as the views carry them
  # The setup is the path to the register plus the register's setup time less
  # the capture clock's latency, the hold the latency plus the hold time less
  # the path. The views leave out the clock uncertainty.
  foreach port [need VIEWS_CHECK_INPUTS] {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -sort_by_slack] 0]
      if {$end eq ""} {
        puts $stream [list figure $port $delay none]
        continue
      }
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set path [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      set value [expr {$delay eq "max" ? $path + $margin - $latency : $latency + $margin - $path}]
      puts $stream [list figure $port $delay [format %.3f $value] [get_full_name [get_property $end endpoint]]]
    }
  }

  # Work out an output's delay as the views carry it
  # The views give the clock-to-output delay without the on-chip-variation
  # derate, which the top applies to the macro's arcs, so the outputs are timed
  # underated here.
  unset_timing_derate
  foreach port [need VIEWS_CHECK_OUTPUTS] {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -sort_by_slack] 0]
      if {$end eq ""} {
        puts $stream [list figure $port $delay none]
        continue
      }
      puts $stream [list figure $port $delay [format %.3f [sta::time_sta_ui [$end data_arrival_time]]] \
        [get_full_name [get_property $end startpoint]]]
    }
  }
  close $stream
  file rename -force $result.part $result
  puts "views: wrote $result"
} elseif {$kind eq "sdc"} {
  # Read the hand-off netlist and SDC as a user of the views does
  set netlist [need_file [need VIEWS_CHECK_NETLIST]]
  read_verilog $netlist
  link_design [need VIEWS_CHECK_DESIGN]
  read_spef [need_file [need VIEWS_CHECK_SPEF]]
  set sdc [need_file [need VIEWS_CHECK_SDC]]
  puts "views: begin reading $sdc"
  read_sdc $sdc
  puts "views: end reading $sdc"

  # Look for ports without delays
  puts "views: begin check_setup"
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  puts "views: end check_setup"

  # Report the worst slack of each interface
  set stream [open $result.part w]
  foreach {interface inputs outputs} {
    window {win_valid win_bank* win_addr* win_last win_data*} win_ready
    template {tpl_valid tpl_last tpl_data*} tpl_ready
    descriptor {desc_valid desc_data*} desc_ready
    result res_ready {res_valid res_data*}
    ring {ring_in ring_shift ring_capture ring_update} ring_out
  } {
    foreach delay {max min} {
      # Read each search's paths before the next search, which frees them
      set worst {}
      foreach {side ports} [list -from $inputs -to $outputs] {
        foreach end [find_timing_paths $side [get_ports $ports] -path_delay $delay -sort_by_slack] {
          set slack [ps [$end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      puts $stream [list slack $interface $delay [expr {$worst eq "" ? "none" : $worst}]]
    }
  }

  # Look for unconstrained endpoints, with and without the mode's constant inputs
  puts "views: begin unconstrained endpoints"
  check_setup -verbose -unconstrained_endpoints
  puts "views: end unconstrained endpoints"
  set sdc_stream [open $sdc]
  set constants {}
  foreach line [split [read $sdc_stream] \n] {
    if {[regexp {^set_case_analysis (\S+) \[(get_ports \{[^\}]*\})\]$} $line -> value ports]} {
      lappend constants $ports
      puts $stream [list constant $value {*}[lindex $ports 1]]
    }
  }
  close $sdc_stream
  foreach ports $constants {
    unset_case_analysis [eval $ports]
  }
  puts "views: begin unconstrained endpoints without case analysis"
  check_setup -verbose -unconstrained_endpoints
  puts "views: end unconstrained endpoints without case analysis"
  close $stream
  file rename -force $result.part $result
  puts "views: wrote $result"
} else {
  puts "views: unknown session kind $kind"
  exit 1
}
