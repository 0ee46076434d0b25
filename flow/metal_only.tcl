# Metal-only change on spare cells

# A change file connects spares and moves pins between nets, and nothing
# below the metal changes: no cell is added, removed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "The change names no cell $name."
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "$inst_name has no pin $pin."
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 962 "The change names no net $name."
  }
  return $net
}

# Commands of the change file
proc create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 963 "Net $name exists already."
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  utl::info FLW 964 "Created net $name."
}

# Lift a spare's dont_touch around its own edit
# The database refuses to reconnect a dont_touch cell, and the spare keeps
# the flag afterwards, so that no later repair resizes it.
proc edit_pin {iterm script} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  if {$held && ![string match spare_* [$inst getName]]} {
    utl::error FLW 971 "[$inst getName] is dont_touch and no spare."
  }
  lappend ::touched $iterm
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $held
}

proc connect_pin {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  set net [find_net $net_name]
  set old [$iterm getNet]
  edit_pin $iterm {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  utl::info FLW 965 "$inst_name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name."
}

# Route a net again without changing its pins
proc reroute_net {name} {
  find_net $name
  lappend ::rerouted $name
  utl::info FLW 974 "$name is routed again."
}

proc disconnect_pin {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  edit_pin $iterm {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  utl::info FLW 966 "$inst_name/$pin left open."
}

set touched {}
set rerouted {}

# Note each net's pins and each cell's place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [cell_places]

# Apply the change
utl::info FLW 967 "Applying $::env(METAL_CHANGE)."
source $::env(METAL_CHANGE)

# Hold the cells
# The stage stops if a cell was added, removed, moved or resized.
if {[cell_places] ne $places_before} {
  utl::error FLW 968 "The change touched a cell below the metal."
}

# List the changed nets
# A net that the change leaves without any pin is removed with its wiring.
set changed {}
set removed {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  if {[llength $pins] == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
    continue
  }
  lappend changed $name
}
if {[llength $changed] == 0} {
  utl::error FLW 969 "The change moves no pin."
}
foreach name $removed {
  utl::info FLW 975 "Removed net $name, which the change leaves without a pin."
}
foreach name [lsort -unique $rerouted] {
  if {[lsearch -exact $changed $name] >= 0} {
    utl::error FLW 976 "Net $name is routed again and has changed pins as well."
  }
  lappend changed $name
}

# Check the changed nets and pins
# Every changed net keeps one driver and a load, unless a spare's tie is
# all that is left on it, and no input of a design cell is left open.
foreach name $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_low $name])} {
    utl::error FLW 972 "Net $name has $drivers drivers and $loads loads after the change."
  }
}
foreach iterm $touched {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![string match spare_* [$inst getName]]} {
    utl::error FLW 973 "[$inst getName]/[[$iterm getMTerm] getName] is left open."
  }
}
utl::info FLW 970 "The change touches [expr {[llength $changed] + [llength $removed]}] nets:\
  [llength $changed] to route ([join $changed { }]) and [llength $removed] removed ([join $removed { }])."
set handle [open $::env(RESULTS_DIR)/metal_nets.txt w]
puts $handle [join $changed "\n"]
close $handle

# Note the dont_touch cells, which a DEF does not keep
source $::env(DESIGN_DIR)/spare/dont_touch.tcl
write_dont_touch $block $::env(RESULTS_DIR)/dont_touch.txt

write_def $::env(RESULTS_DIR)/6_metal_unrouted.def
