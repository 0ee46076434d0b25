# Lopperon-SPU release 1.2 layout settings

# Everything not set here is the frozen flow's: outline, macros, pins, grid,
# cells, corners and the settings of each stage.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Netlist and constraints
# The layout starts from ECO 1's synthesized netlist, whose constraints are the
# release's with the ECO's after them.
export SDC_FILE = $(PROJECT_DIR)/build/eco1/src/lopperon_spu.sdc

# Scan
# The chains are stitched by clock tree leaf once the tree is built, so
# placement runs with the scan inputs open.
export POST_GLOBAL_PLACE_TCL =
export POST_CTS_TCL = $(DESIGN_DIR)/r12/cts.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/r12/grt.tcl

# Hold repair
# The platform bars every *xp* cell, the HB delay cells too. Freed for the
# repairs after the tree and at global route, they took the hold buffers from
# 2,622 to 2,236 and their area from 228 to 128 um2.
export REPAIR_FREE_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
