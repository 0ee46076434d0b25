# Derivative at eight lanes: own checks, views and CI

SIGNOFF_L8_RUN = signoff run signoff/lopperon_spu_l8.toml
L8_CHECK_DIR = $(L8_DIR)/checks
L8_VIEWS_DIR = $(PROJECT_DIR)/build/views_l8
L8_TESTBENCH = $(L8_SRC)/tb/lopperon_spu_tb.sv
L8_CHECK_VARS = CHECK_DIR=$(L8_CHECK_DIR) CHECK_NETLIST=$(L8_RESULTS)/6_final.v \
	CHECK_DEF=$(L8_RESULTS)/6_final.def CHECK_SDC=$(L8_RESULTS)/6_final.sdc \
	CHECK_SPEF=$(L8_RESULTS)/6_final.spef CHECK_CHAINS=$(L8_VIEWS_DIR)/$(L8_DESIGN)_chains.txt \
	CHECK_STITCH_CHAINS=$(L8_RESULTS)/scan_chains.txt CHECK_LANES=8 \
	CHECK_TESTBENCH=$(L8_TESTBENCH) REPORT_DIR=$(L8_CHECK_DIR)/reports

# Like the 1,500 MHz grade's, the views are written with the timer set to
# time state-dependent arcs as the sign-off does.
L8_VIEW_VARS = VIEWS_VARIANT=l8 VIEWS_DESIGN=$(L8_DESIGN) VIEWS_CONFIG=$(PROJECT_DIR)/flow/l8/config.mk \
	VIEWS_RESULTS=$(L8_RESULTS) VIEWS_DIR=$(L8_VIEWS_DIR) VIEWS_SDC=$(L8_SRC)/$(L8_DESIGN).sdc \
	VIEWS_MODE_SDC='$(L8_SDC_FILES)' VIEWS_LIMITS=signoff/lopperon_spu_l8.limits.toml \
	VIEWS_TIMER_TCL=$(G1500_VIEWS_TIMER_TCL) VIEWS_TESTBENCH=$(L8_TESTBENCH) \
	CHECK_DIR=$(L8_CHECK_DIR) CHECK_LANES=8

.PHONY: bench-l8 layout-check-l8 early-l8 floorplan-check-l8 checks-l8 check-crossings-l8 views-l8 \
	check-views-l8 report-repair-l8 report-tree-l8 report-paths-l8 equiv-l8 l8-power-sources ci-l8

# Testbench and mutants of the patched copy
bench-l8: l8-sources
	$(SIGNOFF_L8_RUN) --only lock,design,bench,mutants --out build/signoff_bench_l8

# Judge the routed layout as layout-check-g1500 does, against release 1.2's
# ports and pin order
layout-check-l8: l8-final
	$(SIGNOFF_L8_RUN) --only placement,macros,grid,routing,slack,electrical,frozen --out build/signoff_layout_l8

# Constraints and taps on the placement
early-l8: l8-place
	$(SIGNOFF_L8_RUN) --early $(L8_RESULTS)/3_place.odb.def --out build/signoff_early_l8

# Outline, macros, pins and chains once the chains are stitched after the
# tree, and the lanes in sample order along the spine
floorplan-check-l8: l8-cts
	python3 scripts/check_floorplan.py $(L8_RESULTS)/4_cts.odb.def --config flow/l8/config.mk \
		--synth-netlist $(L8_NETLIST) --chains $(L8_RESULTS)/scan_chains.txt --lane-order check --lanes 8

# Own checks on the final layout, the scan check in the order of the chain
# view, and the ring crossing cases on the patched RTL
checks-l8:
	@status=0; \
	$(MAKE) --no-print-directory check-crossings-l8 || status=1; \
	$(MAKE) --no-print-directory views-chains $(L8_VIEW_VARS) || status=1; \
	$(MAKE) --no-print-directory checks $(L8_CHECK_VARS) || status=1; \
	exit $$status

check-crossings-l8: l8-sources
	python3 scripts/check_crossings.py --rtl $(L8_SRC)/rtl \
		--bench $(L8_TESTBENCH) $(L8_SRC)/tb/ring_crossing_checks.sv \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --tests $(CROSSINGS_TESTS) \
		--work $(L8_CHECK_DIR)/crossings

# Hand-off views, named lopperon_spu_l8, with the power report of checks-l8
views-l8:
	$(MAKE) --no-print-directory views $(L8_VIEW_VARS)

# The views check with the GDS's top cell, then every read input's port
# buffer and the pins' capacitance in the SS view
check-views-l8:
	$(MAKE) --no-print-directory check-views $(L8_VIEW_VARS) VIEWS_CHECK_FLAGS=--gds-top
	python3 scripts/port_buffers.py --netlist $(L8_RESULTS)/6_final.v --models $(CHECK_MODELS) \
		--sram-model $(CHECK_SRAM_MODEL) --liberty $(L8_VIEWS_DIR)/$(L8_DESIGN)_slow.lib --require

# Records of the final layout
report-repair-l8:
	$(MAKE) --no-print-directory report-repair $(L8_CHECK_VARS)

report-tree-l8:
	$(MAKE) --no-print-directory report-tree $(L8_CHECK_VARS)

report-paths-l8:
	$(MAKE) --no-print-directory report-paths $(L8_CHECK_VARS) PATHS_SDC_FILES='$(L8_SDC_FILES)' \
		PATHS_SPEF_DIR=$(PROJECT_DIR)/build/signoff/lopperon_spu_l8/parasitics

# Equivalence of the final database with the patched RTL at eight lanes
equiv-l8: l8-sources
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(L8_RESULTS)/6_final.odb DESIGN_NAME=$(L8_DESIGN) \
		VERILOG_FILES="$$(ls $(L8_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" EQUIV_DIR=$(L8_DIR)/equiv

# IR feed points of the derivative's own outline
# The top's M8 straps keep their pitch and offsets from the block's origin,
# so the points follow from the routed DEF as release 1.0's do.
l8-power-sources:
	test -f $(L8_RESULTS)/6_final.def
	python3 scripts/power_sources.py $(L8_RESULTS)/6_final.def signoff/power_sources_l8.toml

# The derivative in CI: its bench and mutants, synthesis and the flow to the
# final layout, judged as the frozen flow is, then the early run on its
# placement, its floorplan check and both equivalence checks
ci-l8: bench-l8 l8-final
	$(SIGNOFF_L8_RUN) --only placement,macros,grid,routing,slack --out build/signoff_layout_l8
	$(MAKE) --no-print-directory early-l8
	$(MAKE) --no-print-directory floorplan-check-l8
	$(MAKE) --no-print-directory equiv-l8
	$(MAKE) --no-print-directory equiv-l8-16

# DRC coverage of the derivative
# The draw without a seed is the whole run's, and the seeds run release 1.0's
# target into the derivative's folder.
L8_DRC_DIR = $(PROJECT_DIR)/build/drc_l8
L8_DRC_SEEDS ?= 2 3
L8_DIE_SIZE = 151.2 226.8

# The tally leaves out the whole run's draw, because its window 70, over the
# east SRAMs, holds the end cell of a row at their west edge, 27 um west of
# the window, besides the window's own via stacks, and cannot be placed. The
# windows of that draw are then checked as undrawn unless a seed drew them.
L8_DRC_DRAWS ?= $(foreach seed,$(L8_DRC_SEEDS),$(L8_DRC_DIR)/seed$(seed)/drc)

.PHONY: drc-draw-l8 drc-seeds-l8 drc-windows-l8 drc-undrawn-l8

drc-draw-l8:
	mkdir -p $(L8_DRC_DIR)
	$(SIGNOFF_L8_RUN) --only drc -j 4 --out $(L8_DRC_DIR)/signoff > $(L8_DRC_DIR)/signoff.log 2>&1; \
	status=$$?; tail -n 3 $(L8_DRC_DIR)/signoff.log; exit $$status

drc-seeds-l8:
	$(MAKE) --no-print-directory drc-seeds SIGNOFF_RUN='$(SIGNOFF_L8_RUN)' DRC_DIR=$(L8_DRC_DIR) \
		DRC_SEEDS='$(L8_DRC_SEEDS)' DRC_THREADS=4

drc-windows-l8:
	$(PYTHON_EXE) scripts/drc_windows.py --die $(L8_DIE_SIZE) $(L8_DRC_DRAWS) | tee $(L8_DRC_DIR)/windows.log; \
	test $${PIPESTATUS[0]} -eq 0

drc-undrawn-l8:
	$(PYTHON_EXE) scripts/drc_undrawn.py --jobs 4 --die $(L8_DIE_SIZE) \
		--gds $(L8_RESULTS)/6_final.gds --deck $(PLATFORM_DIR)/drc/asap7.lydrc --work $(L8_DRC_DIR)/undrawn \
		$(L8_DRC_DRAWS) | tee $(L8_DRC_DIR)/undrawn.log; test $${PIPESTATUS[0]} -eq 0
