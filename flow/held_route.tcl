# Route the changed nets of a scratch copy

# Every other net is special wiring in this copy (scripts/held_route.py), so
# the router routes the changed nets alone and treats the rest as fixed shapes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)

# Keep the new wires at the held nets' own spacing, where asked
# The router spaces special wiring at the layer's spacing alone, so each
# routing shape of a held net with a non-default rule gets an obstruction
# grown by the rule's extra spacing. Only the metal-only stage asks for it:
# the spare stage's tie nets were routed without it.
if {[info exists ::env(HELD_RULES)] && $::env(HELD_RULES) ne ""} {
  set ::block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set ::top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set ::keepouts 0

  proc keep_out {layer rule x1 y1 x2 y2} {
    if {[$layer getType] ne "ROUTING"} {
      return
    }
    set level [$layer getRoutingLevel]
    if {$level < $::bottom || $level > $::top} {
      return
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      utl::error FLW 981 "Rule [$rule getName] has no spacing on [$layer getName]."
    }
    set growth [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$growth <= 0} {
      return
    }
    set obstruction [odb::dbObstruction_create $::block $layer [expr {$x1 - $growth}] [expr {$y1 - $growth}] \
      [expr {$x2 + $growth}] [expr {$y2 + $growth}]]
    # Space the keep-out as a wire of the rule's width
    # Otherwise the router takes its own size for the wide-metal spacing.
    $obstruction setEffectiveWidth [$layer_rule getWidth]
    incr ::keepouts
  }

  set stream [open $::env(HELD_RULES)]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  foreach line $lines {
    lassign $line name rule_name
    set net [$::block findNet $name]
    set rule [$::block findNonDefaultRule $rule_name]
    if {$net eq "NULL" || $rule eq "NULL"} {
      utl::error FLW 980 "No held net $name with rule $rule_name."
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          keep_out [$box getTechLayer] $rule [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          keep_out [$shape getTechLayer] $rule [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
        }
      }
    }
  }
  utl::info FLW 982 "Kept the rule's spacing around [llength $lines] held nets with $::keepouts obstructions."
}

# Route on the layout's own layers
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/grt_layers.tcl
global_route -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(HELD_NAME)_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 1 -verbose 1

write_def $::env(HELD_ROUTED_DEF)
