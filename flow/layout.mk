# Lopperon-SPU layout settings after placement

# Clock tree
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
# The flow unsets SDC_FILE after synthesis, so the repair reads it from here.
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 8

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_layers.tcl

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/fill.tcl
export OR_SEED = 1
