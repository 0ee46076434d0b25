# Lopperon-SPU flow settings

export DESIGN_NAME = lopperon_spu
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_DIR = $(PROJECT_DIR)/flow

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/lopperon_spu.sdc

# Cells
# Flops, clock buffers and tap cells come from the first Vt in the list.
export ASAP7_USE_VT = RVT LVT SLVT
# The platform assigns DONT_USE_CELLS after this file, so the make include
# hands this list to the flow on its command line. DFFHQx4 has no scan twin.
# Unlike the platform's list, it leaves the SDFH cells free, so that repairs
# can size the scan flops once they are swapped in.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners
# The fakeram has a typical view only, so both corners read it.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers
# M8 and M9 belong to the top's grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Floorplan
# floorplan.tcl draws the outline itself and initializes the rows again, so the
# utilization here only gives the flow's first rows something to start from.
export CORE_UTILIZATION = 62
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PIN_ORDER_FILE = $(PROJECT_DIR)/floorplan/pin_order
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
# A row halo of 1 um keeps 6 um of rows in the 8 um channels at the template
# banks. The SRAM grids in pdn.tcl use the same halo.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
# Place without swelling cells for routes. In the narrow corridors beside the
# template banks the swelling pushed a lane's adder over tpl_bank_0, and
# legalization then stretched it by up to 15 um (L2 slack -147 ps against
# -35 ps without).
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

# Clock tree, routing and finishing
# These settings sit in a file of their own, so that changing them does not
# run synthesis again.
include $(PROJECT_DIR)/flow/layout.mk
