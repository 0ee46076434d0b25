# Lopperon-SPU

include tools/flow.mk

# Summary, paths and clocks of a saved stage
stage_report = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stage_report.tcl \
	RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1)

.PHONY: synth floorplan place cts grt route final eco signoff-inputs clean

synth: $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) 3_place.odb.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	LAYOUT_VIEW=placed LAYOUT_DEF=$(RESULTS_DIR)/3_place.odb.def LAYOUT_IMAGE=$(BUILD_DIR)/placed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/layout_image.tcl

cts: place
	$(ORFS) cts
	$(call stage_report,4_cts)

grt: cts
	$(ORFS) grt
	$(call stage_report,5_1_grt)

route: grt
	$(ORFS) route
	$(call stage_report,5_route)

final: route
	$(ORFS) finish
	$(call stage_report,6_final)
	LAYOUT_VIEW=routed LAYOUT_DEF=$(RESULTS_DIR)/6_final.def LAYOUT_IMAGE=$(BUILD_DIR)/routed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/layout_image.tcl

# The ECO patches the final layout and writes it as the fill stage, from which
# the final report and GDS merge run again. ECO_SPEF_DIR=build/signoff_slack/parasitics
# times it on the sign-off's SPEF.
ECO_SPEF_DIR ?=
eco: final
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_SPEF_FILES='slow SS.spef fast FF.spef'
	$(ORFS) do-6_report do-gds
	$(call stage_report,6_final)
	LAYOUT_VIEW=routed LAYOUT_DEF=$(RESULTS_DIR)/6_final.def LAYOUT_IMAGE=$(BUILD_DIR)/routed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/layout_image.tcl

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
VIEWS_DIR = $(PROJECT_DIR)/build/views
# They are written from the final layout as it stands, so run make eco first.
.PHONY: views
views:
	test -f $(RESULTS_DIR)/6_final.odb
	mkdir -p $(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=8_views_slow \
		VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=8_views_fast \
		VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR)
	cp $(RESULTS_DIR)/6_final.gds $(VIEWS_DIR)/lopperon_spu.gds
	cp $(RESULTS_DIR)/6_final.v $(VIEWS_DIR)/lopperon_spu.v
	cp $(RESULTS_DIR)/6_final.spef $(VIEWS_DIR)/lopperon_spu.spef
	cp constraints/func.sdc $(VIEWS_DIR)/lopperon_spu_func.sdc
	cp constraints/lopperon_spu.sdc $(VIEWS_DIR)/lopperon_spu.sdc
	cp floorplan/pin_order $(VIEWS_DIR)/pin_order

# Sign-off inputs
signoff-inputs: eco
	python3 scripts/power_sources.py $(RESULTS_DIR)/6_final.def signoff/power_sources.toml

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/results $(BUILD_DIR)/logs \
		$(BUILD_DIR)/reports $(BUILD_DIR)/objects $(BUILD_DIR)/placed.png \
		$(BUILD_DIR)/routed.png

# Equivalence
include tools/equiv.mk

.PHONY: equiv

equiv: $(EQUIV_JOB) $(EQUIV_REFERENCE) $(EQUIV_COPY)
	$(EQUIV_CHECK)

# Testbench, sign-off and continuous integration
SIGNOFF_RUN = signoff run signoff/lopperon_spu.toml
PLACED_DEF = $(RESULTS_DIR)/3_place.odb.def

.PHONY: cases bench early floorplan-check layout-check ci

# Regenerate the test cases and compare them with the committed ones
cases:
	rm -rf build/cases
	python3 model/gen_cases.py build/cases
	diff -r tests/cases build/cases

bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: place
	$(SIGNOFF_RUN) --early $(PLACED_DEF)

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# Judge the routed layout: legal macros, connected supplies, routed nets,
# router DRC and slack, with signoff/pending listing what is still open
layout-check: eco
	$(SIGNOFF_RUN) --only placement,macros,grid,routing,slack --out build/signoff_layout

# The equivalence check picks its netlist when make starts, so it runs in a
# make of its own once the flow has written the final layout.
ci: cases bench early floorplan-check layout-check
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(RESULTS_DIR)/6_final.odb

# Rebuild from a clean build to GDS, run the whole sign-off, then the own checks
.PHONY: signoff
signoff:
	$(MAKE) clean
	$(MAKE) signoff-inputs
	@status=0; \
	$(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Own checks on the final layout
# Each check also runs alone, and the input paths can be given on the
# command line (CHECK_NETLIST=... and so on).
include tools/sim.mk

CHECK_DIR = $(PROJECT_DIR)/build/checks
CHECK_NETLIST ?= $(RESULTS_DIR)/6_final.v
CHECK_DEF ?= $(RESULTS_DIR)/6_final.def
CHECK_SDC ?= $(RESULTS_DIR)/6_final.sdc
CHECK_SPEF ?= $(RESULTS_DIR)/6_final.spef
CHECK_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
CHECK_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_SRAM_MODEL = $(PROJECT_DIR)/tb/fakeram7_64x256.v
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CHECK_SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
CHECKS = scan unknowns slvt gating power clocks

.PHONY: checks $(addprefix check-,$(CHECKS))

checks:
	@failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all $(words $(CHECKS)) passed"

check-scan:
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --work $(CHECK_DIR)/scan

check-unknowns:
	python3 scripts/check_unknowns.py --netlist $(CHECK_NETLIST) \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --work $(CHECK_DIR)/unknowns

check-slvt:
	python3 scripts/check_slvt.py --netlist $(CHECK_NETLIST) --max-share 28

check-gating:
	python3 scripts/check_gating.py --netlist $(CHECK_NETLIST) --min-share 92 \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL)

check-power:
	python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
		--sdc $(CHECK_SDC) --spef $(CHECK_SPEF) --platform $(PLATFORM_DIR) \
		--testbench tb/lopperon_spu_tb.sv --sram-model $(CHECK_SRAM_MODEL) \
		--work $(CHECK_DIR)/power --reports $(CHECK_DIR)

check-clocks:
	CLOCKS_WORK=$(CHECK_DIR)/clocks CLOCKS_PLANNED_UTILIZATION=62 \
	CLOCKS_DEF=$(CHECK_DEF) CLOCKS_SDC=$(CHECK_SDC) CLOCKS_SPEF=$(CHECK_SPEF) \
	CLOCKS_LEFS='$(CHECK_LEFS)' CLOCKS_LIBS='$(CHECK_SLOW_LIBS)' \
	timeout 1800 openroad -exit -no_splash -no_init scripts/check_clocks.tcl
