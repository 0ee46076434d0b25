# Flow tools

SHELL = /bin/bash
.DELETE_ON_ERROR:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_DIR)/flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_VARIANT ?= base
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# Pin the threads and the placer's seed so that runs repeat
export NUM_CORES = 8
export PNR_SEED = 1

BUILD_DIR = $(PROJECT_DIR)/build/flow
RESULTS_DIR = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
export SYNTH_DIR = $(BUILD_DIR)/synth/$(FLOW_VARIANT)
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

# Synthesis by gatesyn, layout by laypnr
SYNTHESIZE = gatesyn $(PROJECT_DIR)/tools/synth.tcl
export OPENROAD_EXE = /usr/local/bin/laypnr

# Bound the tree's skew, because laypnr's tree builder otherwise spends skew on
# data paths, and the sign-off holds port registers to 37 ps (5% of the period)
# of the mean arrival. The slew aim keeps under the sign-off's 60 ps at the
# clock pins. SLVT buffers keep insertion delay, and so its derated share, short.
export CTS_ARGS = -max_skew 40 -max_slew 55 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Release 1.2 narrows setup repair after the tree and at global route to steps
# that change a few cells at a time (flow/r12/cts.tcl and grt.tcl), where
# laypnr's sizing step otherwise resized thousands of cells for one end that
# missed by a few ps. Before placement it stays as it is: narrowed there too,
# the run lost 11 ps of setup and no power.
export CTS_REPAIR_ARGS = -few_cells
export GRT_REPAIR_ARGS = -few_cells

# Release 1.2 builds its tree from LVT buffers. At the same skew and slew
# bounds that took standard-cell power at full load from 34.03 to 33.62 mW
# (clock buffers switch every cycle), for 25 ps more insertion delay.
export R12_CTS_ARGS = -max_skew 40 -max_slew 55 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The derivative builds release 1.2's LVT tree with a slew aim of 70 ps at
# SS. The sign-off judges clock slew at TT against 60 ps, where the aim of
# 55 ps gave 38.7 ps; at 70 ps the tree has 501 buffers in place of 600,
# 43.7 ps at TT, and 1,216 hold buffers in place of 1,794.
L8_CTS_ARGS ?= -max_skew 40 -max_slew 70 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The 1,500 MHz grade builds its tree from SLVT buffers, as the frozen flow
# does, because insertion delay is derated on both sides of every path.
export G1500_CTS_ARGS = $(CTS_ARGS)

# The 1,500 MHz grade's views are written with laypnr's timer set to time
# state-dependent arcs as the sign-off does (views_timer.tcl).
export G1500_VIEWS_TIMER_TCL = $(PROJECT_DIR)/tools/views_timer.tcl

# laypnr's hold repair also pads ends that already meet the margin, which in
# an ECO on routed wires adds hundreds of cells for a handful of misses.
export ECO_HOLD_ARGS = -hold_missed_only

# ORFS takes the netlist as it is. The -o files are never remade, so ORFS
# runs no synthesis of its own, and a new netlist removes 1_synth.odb instead.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(NETLIST) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	-o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

# Redo synthesis when the content of its inputs changes, not their dates
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/flow/config.mk
SYNTH_STAMP = $(SYNTH_DIR)/inputs.sha256

.PHONY: synth-inputs
$(SYNTH_STAMP): synth-inputs
	mkdir -p $(@D)
	sha256sum $(SYNTH_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS_DIR)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(RESULTS_DIR)/1_synth.odb

$(RESULTS_DIR)/1_2_yosys.sdc: $(SYNTH_STAMP)
	mkdir -p $(@D)
	cp -p $(SDC_FILE) $@
	rm -f $(RESULTS_DIR)/1_synth.odb
