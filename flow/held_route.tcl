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

# Route on the layout's own layers
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/grt_layers.tcl
global_route -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(HELD_NAME)_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 1 -verbose 1

write_def $::env(HELD_ROUTED_DEF)
