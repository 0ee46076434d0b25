# Derivative at eight lanes: lopperon_spu_l8

L8_DESIGN = lopperon_spu_l8
L8_DIR = $(PROJECT_DIR)/build/l8
L8_SRC = $(L8_DIR)/src
L8_RTL_PATCH = l8/rtl.patch
L8_TB_PATCH = l8/tb.patch
L8_SDC_FILES = constraints/lopperon_spu.sdc $(ECO1_SDC)

.PHONY: l8-sources

# Patched sources
# The RTL and testbench are ECO 1's patched copies with the derivative's
# patches on top.
l8-sources: $(L8_SRC)/patched

$(L8_SRC)/patched: $(ECO1_SRC)/patched $(L8_RTL_PATCH) $(L8_TB_PATCH) $(L8_SDC_FILES)
	rm -rf $(L8_SRC)
	mkdir -p $(L8_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(L8_SRC)
	patch -p1 -d $(L8_SRC) --no-backup-if-mismatch < $(L8_RTL_PATCH)
	patch -p1 -d $(L8_SRC) --no-backup-if-mismatch < $(L8_TB_PATCH)
	cat $(L8_SDC_FILES) > $(L8_SRC)/$(L8_DESIGN).sdc
	touch $@

L8_SYNTH = $(BUILD_DIR)/synth/l8
L8_NETLIST = $(L8_SYNTH)/$(L8_DESIGN).v
# L8_VARIANT names a trial layout apart from the derivative's own.
L8_VARIANT ?= l8
L8_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(L8_DESIGN)/$(L8_VARIANT)
L8_LOGS = $(BUILD_DIR)/logs/$(PLATFORM)/$(L8_DESIGN)/$(L8_VARIANT)
L8_REPORTS = $(BUILD_DIR)/reports/$(PLATFORM)/$(L8_DESIGN)/$(L8_VARIANT)
L8_ORFS = $(ORFS) FLOW_VARIANT=$(L8_VARIANT) DESIGN_CONFIG=$(PROJECT_DIR)/flow/l8/config.mk \
	SYNTH_NETLIST_FILES=$(L8_NETLIST) CTS_ARGS='$(L8_CTS_ARGS)' \
	-o $(L8_RESULTS)/1_2_yosys.v -o $(L8_RESULTS)/1_2_yosys.sdc
l8_report = $(L8_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl \
	RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1)

.PHONY: l8-synth l8-place l8-cts l8-grt l8-route l8-final

# Synthesize the patched RTL
l8-synth: $(L8_NETLIST)

$(L8_NETLIST): $(L8_SRC)/patched $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/flow/config.mk
	mkdir -p $(L8_SYNTH)
	DESIGN_NAME=$(L8_DESIGN) SYNTH_DIR=$(L8_SYNTH) SDC_FILE=$(L8_SRC)/$(L8_DESIGN).sdc \
	VERILOG_FILES="$$(ls $(L8_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" \
	$(SYNTHESIZE) 2>&1 | tee $(L8_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout stages
$(L8_RESULTS)/1_2_yosys.v: $(L8_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(L8_RESULTS)/1_synth.odb

# The copy takes the time of the copy, since the sources' stamp is newer
# than the constraints that it stands for.
$(L8_RESULTS)/1_2_yosys.sdc: $(L8_SRC)/patched
	mkdir -p $(@D)
	cp $(L8_SRC)/$(L8_DESIGN).sdc $@
	rm -f $(L8_RESULTS)/1_synth.odb

l8-place: $(L8_RESULTS)/1_2_yosys.v $(L8_RESULTS)/1_2_yosys.sdc
	$(L8_ORFS) synth
	$(L8_ORFS) place
	$(L8_ORFS) 3_place.odb.def
	$(call l8_report,3_place)

l8-cts: l8-place
	$(L8_ORFS) cts
	$(L8_ORFS) 4_cts.odb.def
	$(call l8_report,4_cts)

l8-grt: l8-cts
	$(L8_ORFS) grt
	$(call l8_report,5_1_grt)

l8-route: l8-grt
	$(L8_ORFS) route
	$(call l8_report,5_route)

l8-final: l8-route
	$(L8_ORFS) finish
	$(call l8_report,6_final)

# Timing ECO on the routed layout, then threshold recovery on its result
# The threshold is the derivative's worst setup at sign-off, 34.18 ps, plus
# the layout tool's largest optimism against the sign-off on its layout,
# 10.58 ps, rounded up (derivative closure, Threshold).
L8_VT_SLACK_PS ?= 44.8
.PHONY: l8-eco
l8-eco: l8-final
	$(L8_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_SPEF_DIR= ECO_SPEF_FILES='slow SS.spef fast FF.spef'
	cp $(L8_RESULTS)/6_1_fill.odb $(L8_RESULTS)/6_vt_start.odb
	cp $(L8_RESULTS)/6_1_fill.sdc $(L8_RESULTS)/6_vt_start.sdc
	rm -f $(L8_RESULTS)/6_1_fill.odb
	$(L8_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=7_vt \
		VT_SLACK_PS=$(L8_VT_SLACK_PS) VT_HOLD_PS=
	test -f $(L8_RESULTS)/6_1_fill.odb
	$(L8_ORFS) do-6_report do-gds
	cp $(L8_RESULTS)/6_1_fill.sdc $(L8_RESULTS)/6_final.sdc
	$(call l8_report,6_final)

# Start of the frozen check
# The sign-off reads the start under the design's own name, so the frozen
# check gets release 1.2's final DEF with its design line naming the
# derivative's cell; nothing else in it changes.
L8_FROZEN_START = $(L8_DIR)/frozen_start.def
$(L8_FROZEN_START): $(R12_RESULTS)/6_final.def
	mkdir -p $(@D)
	sed '0,/^DESIGN lopperon_spu ;$$/s//DESIGN $(L8_DESIGN) ;/' $< > $@
	grep -q '^DESIGN $(L8_DESIGN) ;$$' $@

# The derivative's layout, with the chains checked
.PHONY: l8 l8-check-scan
l8: l8-sources l8-eco l8-check-scan $(L8_FROZEN_START)

l8-check-scan:
	$(MAKE) --no-print-directory check-scan CHECK_DIR=$(L8_DIR)/checks \
		CHECK_NETLIST=$(L8_RESULTS)/6_final.v CHECK_CHAINS=$(L8_RESULTS)/scan_chains.txt

# Setup slack by class at a saved stage
L8_CLASS_STAGE ?= 3_place
.PHONY: l8-classes
l8-classes:
	$(call l8_report,$(L8_CLASS_STAGE)) REPORT_ENDS=1
	python3 scripts/timing_classes.py $(L8_REPORTS)/$(L8_CLASS_STAGE)_ends.tsv --period-change 0 \
		| tee $(L8_REPORTS)/$(L8_CLASS_STAGE)_classes.txt

include $(PROJECT_DIR)/flow/l8/checks.mk
include $(PROJECT_DIR)/tools/equiv_lanes.mk

# Trace the layout tool's optimism at the SRAM write data
# One path of the 1,500 MHz grade's layout, timed by the layout tool and by
# OpenROAD's timer, each with the flow's parasitics and with the sign-off's
# SS parasitics, and all with the flow's constraints, which are in ps (the
# sign-off's effective SDC is in ns). Run the grade's sign-off slack group
# into TRACE_SIGNOFF first.
TRACE_SIGNOFF ?= build/signoff_slack_g1500
TRACE_PIN ?= u_window_buffer.u_win_bank_3.u_ram/wd_in[92]
TRACE_DIR = $(G1500_DIR)/trace
trace_path = TRACE_LABEL='$(1)' TRACE_CORNER=SS TRACE_PIN='$(TRACE_PIN)' TRACE_LEFS='$(CHECK_LEFS)' \
	TRACE_LIBS='$(CHECK_SLOW_LIBS)' TRACE_DEF=$(G1500_RESULTS)/6_final.def TRACE_SDC=$(3) TRACE_SPEF=$(4) \
	TRACE_REPORT=$(TRACE_DIR)/$(1).rpt timeout 600 $(2) -exit -no_splash -no_init scripts/trace_path.tcl

.PHONY: trace-g1500
trace-g1500:
	test -f $(TRACE_SIGNOFF)/parasitics/SS.spef
	mkdir -p $(TRACE_DIR)
	$(call trace_path,layout_flow,$(OPENROAD_EXE),$(G1500_RESULTS)/6_final.sdc,$(G1500_RESULTS)/6_final.spef)
	$(call trace_path,layout_signoff,$(OPENROAD_EXE),$(G1500_RESULTS)/6_final.sdc,$(TRACE_SIGNOFF)/parasitics/SS.spef)
	$(call trace_path,openroad_flow,openroad,$(G1500_RESULTS)/6_final.sdc,$(G1500_RESULTS)/6_final.spef)
	$(call trace_path,openroad_signoff,openroad,$(G1500_RESULTS)/6_final.sdc,$(TRACE_SIGNOFF)/parasitics/SS.spef)
	grep -H -m2 'slack' $(TRACE_DIR)/*.rpt
