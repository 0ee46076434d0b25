# Lopperon-SPU 1,500 MHz grade layout settings

# Everything not set here is release 1.2's: the frozen floorplan, macros, pins
# and grid, the stitch by leaf after the tree, the narrowed repairs and the
# freed delay cells.
include $(dir $(lastword $(MAKEFILE_LIST)))../r12/config.mk

# Netlist and constraints
# The grade's netlist is ECO 1's RTL synthesized at 666 ps, and its
# constraints are ECO 1's with the grade's period and port budgets.
export SDC_FILE = $(PROJECT_DIR)/build/g1500/src/lopperon_spu.sdc

# Placement
# The input port buffers are kept at their pins from global placement on.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/g1500/port_buffers.tcl

# Clock tree
# The stitch by leaf is release 1.2's. The scan inputs then get port buffers
# like the other inputs.
export POST_CTS_TCL = $(DESIGN_DIR)/g1500/cts.tcl
