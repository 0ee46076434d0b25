# ECO 1: configuration ring fix on the released layout

include $(PROJECT_DIR)/tools/eco.mk

ECO_RTL_PATCH ?= eco/rtl.patch
# An empty ECO_TB_PATCH copies tb/ unchanged.
ECO_TB_PATCH ?= eco/tb.patch

ECO1_DIR = $(PROJECT_DIR)/build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_SYNTH = $(BUILD_DIR)/synth/eco1
ECO1_NETLIST = $(ECO1_SYNTH)/$(DESIGN_NAME).v
ECO1_POINTS = $(ECO1_DIR)/points.txt
ECO1_SDC = $(PROJECT_DIR)/eco/eco1.sdc
ECO1_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/eco1
RELEASE_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/base
RELEASE_LOGS = $(BUILD_DIR)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1

.PHONY: eco1 eco1-sources eco1-synth eco1-layout eco1-check-scan

eco1: eco1-layout eco1-check-scan

# The release's layout is the output of the frozen flow's timing ECO. Its log
# marks that stage as run, so the frozen flow runs only in an empty build.
$(RELEASE_LOGS)/7_eco.log:
	$(MAKE) --no-print-directory eco

# Patched sources
eco1-sources: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(wildcard rtl/*.v tb/*) eco/eco1.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)
	patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO_TB_PATCH))
	cat constraints/lopperon_spu.sdc $(ECO1_SDC) > $(ECO1_SRC)/lopperon_spu.sdc
	touch $@

# Synthesize the patched RTL
# The constraints are the release's with the ECO's after them.
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_SRC)/patched $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/flow/config.mk
	mkdir -p $(ECO1_SYNTH)
	SYNTH_DIR=$(ECO1_SYNTH) SDC_FILE=$(ECO1_SRC)/lopperon_spu.sdc \
	VERILOG_FILES="$$(ls $(ECO1_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" \
	$(SYNTHESIZE) 2>&1 | tee $(ECO1_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Find the points that the patch changes
# The release's netlist is no prerequisite, because its rule in flow.mk would
# write into the release's results.
$(ECO1_POINTS): $(ECO1_NETLIST) | $(RELEASE_LOGS)/7_eco.log
	$(call eco_diff,$(RELEASE_RESULTS)/1_2_yosys.v,$(ECO1_NETLIST),$(ECO1_DIR)/diff,$@)

# Patch the release's layout
# The start is copied into the ECO's results, and the script writes the fill
# stage, from which the flow's final report and GDS merge run as in the
# frozen eco target.
eco1-layout: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_POINTS) $(ECO1_SDC) eco/eco1.tcl | $(RELEASE_LOGS)/7_eco.log
	mkdir -p $(ECO1_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_eco1_start.odb
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_eco1_start.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=7_eco1 \
		ECO_NETLIST=$(ECO1_NETLIST) ECO_POINTS=$(ECO1_POINTS) ECO_SDC_FILE=$(ECO1_SDC) \
		ECO_START_SPEF=$(RELEASE_RESULTS)/6_final.spef ECO_START_CHAINS=$(RELEASE_RESULTS)/scan_chains.txt
	test -f $@

# The picture is drawn at 0.4 um a pixel, a few hundred kB for the README.
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_report do-gds
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(call stage_report,6_final) FLOW_VARIANT=eco1
	LAYOUT_VIEW=routed LAYOUT_RESOLUTION=0.4 LAYOUT_DEF=$(ECO1_RESULTS)/6_final.def LAYOUT_IMAGE=$(ECO1_DIR)/routed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/layout_image.tcl

# Check the chains of the patched netlist
eco1-check-scan:
	$(MAKE) --no-print-directory check-scan CHECK_DIR=$(ECO1_DIR)/checks \
		CHECK_NETLIST=$(ECO1_RESULTS)/6_final.v CHECK_CHAINS=$(ECO1_RESULTS)/scan_chains.txt
