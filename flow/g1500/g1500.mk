# 1,500 MHz grade: ECO 1's RTL synthesized and laid out at 666 ps

G1500_DIR = $(PROJECT_DIR)/build/g1500
G1500_SRC = $(G1500_DIR)/src
G1500_SYNTH = $(BUILD_DIR)/synth/g1500
G1500_NETLIST = $(G1500_SYNTH)/$(DESIGN_NAME).v
G1500_SDC_FILES = constraints/speed_1500.sdc constraints/lopperon_spu.sdc $(ECO1_SDC) constraints/budgets_1500.sdc
G1500_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/g1500
G1500_LOGS = $(BUILD_DIR)/logs/$(PLATFORM)/$(DESIGN_NAME)/g1500
# G1500_START_NETLIST=$(ECO1_NETLIST) lays out release 1.2's netlist instead,
# as the grade's first closure attempt did.
G1500_START_NETLIST ?= $(G1500_NETLIST)
G1500_ORFS = $(ORFS) FLOW_VARIANT=g1500 DESIGN_CONFIG=$(PROJECT_DIR)/flow/g1500/config.mk \
	SYNTH_NETLIST_FILES=$(G1500_START_NETLIST) CTS_ARGS='$(G1500_CTS_ARGS)' \
	-o $(G1500_RESULTS)/1_2_yosys.v -o $(G1500_RESULTS)/1_2_yosys.sdc
g1500_report = $(G1500_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl \
	RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1)

.PHONY: g1500-sources g1500-synth g1500-place g1500-cts g1500-grt g1500-route g1500-final

# Constraints and testbench of the grade
# The function is ECO 1's, so the RTL is read from ECO 1's patched copy. The
# testbench is ECO 1's with the grade's patch, whose long core reset lasts
# the same time at the grade's period.
G1500_TB_PATCH = g1500/tb.patch
g1500-sources: $(G1500_SRC)/lopperon_spu.sdc $(G1500_SRC)/patched

$(G1500_SRC)/patched: $(ECO1_SRC)/patched $(G1500_TB_PATCH)
	rm -rf $(G1500_SRC)/tb
	mkdir -p $(G1500_SRC)
	cp -r $(ECO1_SRC)/tb $(G1500_SRC)/tb
	patch -p1 -d $(G1500_SRC) --no-backup-if-mismatch < $(G1500_TB_PATCH)
	touch $@

$(G1500_SRC)/lopperon_spu.sdc: $(G1500_SDC_FILES)
	mkdir -p $(@D)
	cat $^ > $@

# Synthesize ECO 1's RTL at the grade's period
# With the release's 70 ps of setup margin the cells took 6,638 um2, and the
# starting utilization 64.5%, outside the floorplan's band. At 10 ps they take
# 6,404 um2 (63.8%), as release 1.2's did at 741 ps, and layout makes up the
# scan flops' delay.
G1500_SYNTH_MARGIN = 10
g1500-synth: $(G1500_NETLIST)

# The margin is kept in a file that changes only with its value, so that
# other edits here start no synthesis.
G1500_MARGIN_FILE = $(G1500_SYNTH)/setup_margin.txt
.PHONY: g1500-margin
$(G1500_MARGIN_FILE): g1500-margin
	mkdir -p $(@D)
	echo $(G1500_SYNTH_MARGIN) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G1500_NETLIST): $(ECO1_SRC)/patched $(G1500_SRC)/lopperon_spu.sdc $(PROJECT_DIR)/tools/synth.tcl \
		$(PROJECT_DIR)/flow/config.mk $(G1500_MARGIN_FILE)
	mkdir -p $(G1500_SYNTH)
	SYNTH_DIR=$(G1500_SYNTH) SDC_FILE=$(G1500_SRC)/lopperon_spu.sdc SYNTH_SETUP_MARGIN=$(G1500_SYNTH_MARGIN) \
	VERILOG_FILES="$$(ls $(ECO1_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" \
	$(SYNTHESIZE) 2>&1 | tee $(G1500_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout stages
$(G1500_RESULTS)/1_2_yosys.v: $(G1500_START_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(G1500_RESULTS)/1_synth.odb

$(G1500_RESULTS)/1_2_yosys.sdc: $(G1500_SRC)/lopperon_spu.sdc
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(G1500_RESULTS)/1_synth.odb

g1500-place: $(G1500_RESULTS)/1_2_yosys.v $(G1500_RESULTS)/1_2_yosys.sdc
	$(G1500_ORFS) synth
	$(G1500_ORFS) place
	$(G1500_ORFS) 3_place.odb.def
	$(call g1500_report,3_place)

g1500-cts: g1500-place
	$(G1500_ORFS) cts
	$(G1500_ORFS) 4_cts.odb.def
	$(call g1500_report,4_cts)

g1500-grt: g1500-cts
	$(G1500_ORFS) grt
	$(call g1500_report,5_1_grt)

g1500-route: g1500-grt
	$(G1500_ORFS) route
	$(call g1500_report,5_route)

g1500-final: g1500-route
	$(G1500_ORFS) finish
	$(call g1500_report,6_final)

# Setup slack by class at a saved stage, at the grade's own period
G1500_CLASS_STAGE ?= 3_place
G1500_REPORTS = $(BUILD_DIR)/reports/$(PLATFORM)/$(DESIGN_NAME)/g1500
.PHONY: g1500-classes
g1500-classes:
	$(call g1500_report,$(G1500_CLASS_STAGE)) REPORT_ENDS=1
	python3 scripts/timing_classes.py $(G1500_REPORTS)/$(G1500_CLASS_STAGE)_ends.tsv --period-change 0 \
		| tee $(G1500_REPORTS)/$(G1500_CLASS_STAGE)_classes.txt

# Timing ECO on the routed layout, then threshold recovery on its result
# The threshold is the grade's worst setup at sign-off, 10.6 ps, plus the
# layout tool's largest optimism against the sign-off on the grade's layout,
# 16.75 ps at the SRAMs' write data, rounded up (1,500 MHz grade closure,
# Threshold).
G1500_VT_SLACK_PS = 27.4
.PHONY: g1500-eco
g1500-eco: g1500-final
	$(G1500_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_SPEF_DIR= ECO_SPEF_FILES='slow SS.spef fast FF.spef'
	cp $(G1500_RESULTS)/6_1_fill.odb $(G1500_RESULTS)/6_vt_start.odb
	cp $(G1500_RESULTS)/6_1_fill.sdc $(G1500_RESULTS)/6_vt_start.sdc
	rm -f $(G1500_RESULTS)/6_1_fill.odb
	$(G1500_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=7_vt \
		VT_SLACK_PS=$(G1500_VT_SLACK_PS) VT_HOLD_PS=
	test -f $(G1500_RESULTS)/6_1_fill.odb
	$(G1500_ORFS) do-6_report do-gds
	cp $(G1500_RESULTS)/6_1_fill.sdc $(G1500_RESULTS)/6_final.sdc
	$(call g1500_report,6_final)

# The grade's layout, with the chains checked
.PHONY: g1500 g1500-check-scan
g1500: g1500-sources g1500-eco g1500-check-scan

g1500-check-scan:
	$(MAKE) --no-print-directory check-scan CHECK_DIR=$(G1500_DIR)/checks \
		CHECK_NETLIST=$(G1500_RESULTS)/6_final.v CHECK_CHAINS=$(G1500_RESULTS)/scan_chains.txt
