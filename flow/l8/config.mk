# Lopperon-SPU derivative at eight lanes: layout settings

# Everything not set here is release 1.2's: the floorplan's structure,
# macros, pins and grid by query, the stitch by leaf after the tree, the
# narrowed repairs, the freed delay cells and the LVT tree.
include $(dir $(lastword $(MAKEFILE_LIST)))../r12/config.mk

export DESIGN_NAME = lopperon_spu_l8

# Netlist and constraints
# The constraints are ECO 1's, at the 1,350 MHz grade's clock and budgets.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/l8/src/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/build/l8/src/lopperon_spu_l8.sdc

# Outline
# Sized from the trial synthesis at 62% starting utilization (specification,
# Derivative at eight lanes, Outline).
export FLOORPLAN_CORE_WIDTH = 146.88

# Placement
# The lane anchors are freed, and the input port buffers are kept at their
# pins from global placement on.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/l8/place_anchors.tcl

# Clock tree
# The stitch by leaf is release 1.2's, the hop buffers and the scan inputs'
# port buffers the 1,500 MHz grade's.
export POST_CTS_TCL = $(DESIGN_DIR)/g1500/cts.tcl

# Lanes
# The second global placement starts from the first, with each lane moved to
# its band of the spine in sample order (review of release 1.3, R1.3-a).
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/l8/lanes.tcl
