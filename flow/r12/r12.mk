# Release 1.2: a new layout of ECO 1's netlist

R12_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/r12
R12_LOGS = $(BUILD_DIR)/logs/$(PLATFORM)/$(DESIGN_NAME)/r12
R12_DIR = $(PROJECT_DIR)/build/r12
R12_ORFS = $(ORFS) FLOW_VARIANT=r12 DESIGN_CONFIG=$(PROJECT_DIR)/flow/r12/config.mk \
	SYNTH_NETLIST_FILES=$(ECO1_NETLIST) CTS_ARGS='$(R12_CTS_ARGS)' \
	-o $(R12_RESULTS)/1_2_yosys.v -o $(R12_RESULTS)/1_2_yosys.sdc
r12_report = $(R12_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl \
	RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1)

.PHONY: r12-synth r12-place r12-cts r12-grt r12-route r12-final

# Start from ECO 1's synthesized netlist and constraints
$(R12_RESULTS)/1_2_yosys.v: $(ECO1_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(R12_RESULTS)/1_synth.odb

$(R12_RESULTS)/1_2_yosys.sdc: $(ECO1_SRC)/patched
	mkdir -p $(@D)
	cp -p $(ECO1_SRC)/lopperon_spu.sdc $@
	rm -f $(R12_RESULTS)/1_synth.odb

r12-synth: $(R12_RESULTS)/1_2_yosys.v $(R12_RESULTS)/1_2_yosys.sdc
	$(R12_ORFS) synth

r12-place: r12-synth
	$(R12_ORFS) place
	$(R12_ORFS) 3_place.odb.def

r12-cts: r12-place
	$(R12_ORFS) cts
	$(call r12_report,4_cts)

r12-grt: r12-cts
	$(R12_ORFS) grt
	$(call r12_report,5_1_grt)

r12-route: r12-grt
	$(R12_ORFS) route
	$(call r12_report,5_route)

r12-final: r12-route
	$(R12_ORFS) finish
	$(call r12_report,6_final)

# Timing ECO on the routed layout, as in the frozen flow, then threshold
# recovery on its result
# The threshold is release 1.1's worst setup at sign-off, 17.2 ps, plus the
# layout tool's largest optimism against the sign-off, 8.6 ps (Leakage
# recovery 1, Threshold).
R12_VT_SLACK_PS = 26.0
.PHONY: r12-eco
r12-eco: r12-final
	$(R12_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_SPEF_DIR= ECO_SPEF_FILES='slow SS.spef fast FF.spef'
	cp $(R12_RESULTS)/6_1_fill.odb $(R12_RESULTS)/6_vt_start.odb
	cp $(R12_RESULTS)/6_1_fill.sdc $(R12_RESULTS)/6_vt_start.sdc
	rm -f $(R12_RESULTS)/6_1_fill.odb
	$(R12_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=7_vt \
		VT_SLACK_PS=$(R12_VT_SLACK_PS) VT_HOLD_PS=
	test -f $(R12_RESULTS)/6_1_fill.odb
	$(R12_ORFS) do-6_report do-gds
	cp $(R12_RESULTS)/6_1_fill.sdc $(R12_RESULTS)/6_final.sdc
	$(call r12_report,6_final)

# Release 1.2's layout, with the chains checked
.PHONY: r12 r12-check-scan
r12: r12-eco r12-check-scan

r12-check-scan:
	$(MAKE) --no-print-directory check-scan CHECK_DIR=$(R12_DIR)/checks \
		CHECK_NETLIST=$(R12_RESULTS)/6_final.v CHECK_CHAINS=$(R12_RESULTS)/scan_chains.txt
