# Shared start of the record sessions: one corner of the routed layout
#
# A record script sets ::session to its name and ::prefix to the prefix of its
# environment variables, sources this file, and calls read_routed_layout. The
# variables are PREFIX_LEFS, PREFIX_LIBS, PREFIX_DEF, PREFIX_SDC and
# PREFIX_SPEF.

proc fail {message} {
  puts "ERROR: $::session: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  return $path
}

# Read the layout at CORNER, and the constraints with their port driver's
# library renamed to that corner, written to CORNER_SDC first: the constraints
# name the driving cell by its SS library, which is not read in a session at
# another corner. With no_drivers set, the driving cells are left out, so that
# each edge stands at its pin.
proc read_routed_layout {corner corner_sdc {no_drivers 0}} {
  set prefix $::prefix
  foreach name [list ${prefix}_DEF ${prefix}_SDC ${prefix}_SPEF] {
    need_file [need $name]
  }
  puts "$::session: reading $::env(${prefix}_DEF) at $corner"
  foreach lef [need ${prefix}_LEFS] {
    read_lef [need_file $lef]
  }
  foreach lib [need ${prefix}_LIBS] {
    read_liberty [need_file $lib]
  }
  read_def $::env(${prefix}_DEF)

  set stream [open $::env(${prefix}_SDC)]
  set constraints [regsub -all {(-library \S+?)_SS_} [read $stream] "\\1_${corner}_"]
  close $stream
  if {$no_drivers} {
    set kept {}
    set dropped 0
    foreach line [split $constraints \n] {
      if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {!$dropped} {
      fail "$::env(${prefix}_SDC) sets no driving cell to leave out"
    }
    set constraints [join $kept \n]
  }
  set stream [open $corner_sdc w]
  puts $stream "# $::env(${prefix}_SDC) with the driving cell's library at $corner, written by scripts/layout_session.tcl"
  puts -nonewline $stream $constraints
  close $stream
  read_sdc $corner_sdc
  puts "$::session: reading $::env(${prefix}_SPEF)"
  read_spef $::env(${prefix}_SPEF)
  set_propagated_clock [all_clocks]
}
