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

# Small picture of a final layout for the README: cells by unit, the macros
# with their names and the pins, without routing
LAYOUT_DEF ?= $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/g1500/6_final.def
LAYOUT_IMAGE ?= $(PROJECT_DIR)/build/layout_g1500.png
.PHONY: layout-picture
layout-picture:
	timeout 300 $(PYTHON_EXE) scripts/layout_picture.py --def $(LAYOUT_DEF) --lefs $(CHECK_LEFS) \
		--out $(LAYOUT_IMAGE)

# Threshold recovery on a routed layout
# The start is copied into the variant's results, and the script swaps cells
# to a higher threshold where setup at SS keeps VT_SLACK_PS, then writes the
# fill stage, from which the final report and GDS merge run as after the ECO.
VT_VARIANT ?= vt
VT_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/$(VT_VARIANT)
VT_START ?= $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/eco1/6_1_fill
# The setup threshold is release 1.1's worst slack at sign-off plus the layout
# tool's largest optimism against it (Leakage recovery 1, Threshold).
VT_SLACK_PS ?= 26.0
VT_HOLD_PS ?=
.PHONY: vt-recover
vt-recover:
	test -f $(VT_START).odb
	mkdir -p $(VT_RESULTS)
	cp $(VT_START).odb $(VT_RESULTS)/6_vt_start.odb
	cp $(VT_START).sdc $(VT_RESULTS)/6_vt_start.sdc
	cp $(dir $(VT_START))scan_chains.txt $(VT_RESULTS)/scan_chains.txt
	rm -f $(VT_RESULTS)/6_1_fill.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=7_vt FLOW_VARIANT=$(VT_VARIANT) \
		VT_SLACK_PS=$(VT_SLACK_PS) VT_HOLD_PS=$(VT_HOLD_PS)
	test -f $(VT_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report do-gds FLOW_VARIANT=$(VT_VARIANT)
	cp $(VT_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_final.sdc

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for
# each mode, pin order and power
# A functional ECO's views come from its own flow variant, with its constraints
# and testbench (make views-eco1). A design of another name gives that name in
# VIEWS_DESIGN, which names every view and its file, and its flow settings in
# VIEWS_CONFIG (make views-l8).
VIEWS_DIR = $(PROJECT_DIR)/build/views
VIEWS_DESIGN = lopperon_spu
VIEWS_CONFIG = $(PROJECT_DIR)/flow/config.mk
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_VARIANT = base
VIEWS_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/$(VIEWS_VARIANT)
VIEWS_SDC = $(SDC_FILE)
VIEWS_MODE_SDC = constraints/lopperon_spu.sdc
VIEWS_TESTBENCH = tb/lopperon_spu_tb.sv
VIEWS_LIMITS = signoff/lopperon_spu.limits.toml
VIEWS_TIMER_TCL =
VIEWS_THREADS = 4
VIEWS_CHECK_FLAGS =
VIEW_MODES = func shift
# The platform also holds a later SIMPLE RVT library at FF, so the libraries
# are picked by date to match those the flow reads.
view_libs = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
view_sdc = VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$(call view_libs,$(3))' \
	VIEW_CONSTRAINTS='constraints/$(1).sdc $(VIEWS_MODE_SDC)' VIEW_LEFS='$(CHECK_LEFS)' \
	VIEW_DEF=$(VIEWS_RESULTS)/6_final.def VIEW_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_WORK=$(VIEWS_LOGS) \
	timeout 1800 openroad -threads 2 -exit -no_splash -no_init flow/views_sdc.tcl 2>&1 \
	| tee $(VIEWS_LOGS)/sdc_$(1)_$(2).log | grep --line-buffered -e '^views' -e 'rror'; \
	test $${PIPESTATUS[0]} -eq 0

# They are written from the final layout as it stands, so run make eco first.
# The power report is taken from make check-power.
.PHONY: views check-views views-chains check-scan-view $(addprefix views-sdc-,$(VIEW_MODES))
views:
	test -f $(VIEWS_RESULTS)/6_final.odb
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_LOGS)
	$(MAKE) --no-print-directory views-chains
	python3 scripts/power_views.py --reports $(CHECK_DIR) --work $(CHECK_DIR)/power \
		--testbench $(VIEWS_TESTBENCH) --limits $(VIEWS_LIMITS) --period-ps $(CHECK_PERIOD_PS) \
		--lanes $(CHECK_LANES) --out $(VIEWS_DIR)/$(VIEWS_DESIGN)_power.rpt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=8_views_slow \
		DESIGN_CONFIG=$(VIEWS_CONFIG) FLOW_VARIANT=$(VIEWS_VARIANT) FLOW_SDC_FILE=$(VIEWS_SDC) \
		VIEWS_TIMER_TCL=$(VIEWS_TIMER_TCL) VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_DESIGN=$(VIEWS_DESIGN) NUM_CORES=$(VIEWS_THREADS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl RUN_LOG_NAME_STEM=8_views_fast \
		DESIGN_CONFIG=$(VIEWS_CONFIG) FLOW_VARIANT=$(VIEWS_VARIANT) FLOW_SDC_FILE=$(VIEWS_SDC) \
		VIEWS_TIMER_TCL=$(VIEWS_TIMER_TCL) VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_DESIGN=$(VIEWS_DESIGN) NUM_CORES=$(VIEWS_THREADS)
	$(MAKE) --no-print-directory -j2 $(addprefix views-sdc-,$(VIEW_MODES))
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/$(VIEWS_DESIGN).v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/$(VIEWS_DESIGN).spef
	cp floorplan/pin_order $(VIEWS_DIR)/pin_order

# Chain order view
# It is traced from the final netlist and not copied from the stitch's list,
# which a stitch later in the flow would leave stale.
views-chains:
	mkdir -p $(VIEWS_DIR)
	python3 scripts/chain_order.py --netlist $(VIEWS_RESULTS)/6_final.v \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --out $(VIEWS_DIR)/$(VIEWS_DESIGN)_chains.txt

# Shift through the chains as the view lists them, and hold the view to the
# stitch's list
check-scan-view:
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(VIEWS_RESULTS)/6_final.v \
		CHECK_CHAINS=$(VIEWS_DIR)/$(VIEWS_DESIGN)_chains.txt CHECK_STITCH_CHAINS=$(VIEWS_RESULTS)/scan_chains.txt \
		CHECK_DIR=$(VIEWS_LOGS)

# The FF session measures the mean clock arrivals, and the SS session then
# writes the mode's SDC from both corners' means.
$(addprefix views-sdc-,$(VIEW_MODES)): views-sdc-%:
	@$(call view_sdc,$*,fast,FF)
	@$(call view_sdc,$*,slow,SS)

# Check the views against the layout, the netlist and flat timing
check-views:
	python3 scripts/check_views.py $(VIEWS_DIR) --design $(VIEWS_DESIGN) --def $(VIEWS_RESULTS)/6_final.def \
		--pin-order floorplan/pin_order --constraints $(VIEWS_SDC) \
		--lefs '$(CHECK_LEFS)' --slow-libs '$(call view_libs,SS)' --fast-libs '$(call view_libs,FF)' \
		--jobs $(VIEWS_THREADS) $(VIEWS_CHECK_FLAGS)

# Sign-off inputs
signoff-inputs: eco
	python3 scripts/power_sources.py $(RESULTS_DIR)/6_final.def signoff/power_sources.toml

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/results $(BUILD_DIR)/logs $(PROJECT_DIR)/build/eco1 $(PROJECT_DIR)/build/r12 $(PROJECT_DIR)/build/g1500 $(PROJECT_DIR)/build/l8 \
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

# Regenerate both case sets and compare them with the committed ones
# The second set, in tests/cases/eco2, follows ECO 2's index rule.
# CASES_DIR=... compares another copy of the committed folder.
CASES_DIR = tests/cases
cases:
	rm -rf build/cases build/cases_eco2
	python3 model/gen_cases.py build/cases
	python3 model/gen_cases.py --index-rule lowest build/cases_eco2
	diff -r -x eco2 $(CASES_DIR) build/cases
	diff -r $(CASES_DIR)/eco2 build/cases_eco2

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
ci: cases bench early floorplan-check layout-check bench-eco1 bench-eco2 check-crossings-eco1 layout-check-eco1 layout-check-r12
	@echo "ci: the spare base and release 1.6 in the background from here, the grade and the derivative side by side after the equivalence checks, logs in build/ci-*.log"
	@{ $(MAKE) --no-print-directory ci-spare && $(MAKE) --no-print-directory ci-eco2; } > build/ci-spare.log 2>&1 & spare=$$!; \
	status=0; \
	$(MAKE) --no-print-directory test-chain-order CHECK_NETLIST=$(R12_RESULTS)/6_final.v \
		CHECK_CHAINS=$(R12_RESULTS)/scan_chains.txt CHECK_DIR=$(R12_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(RESULTS_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory equiv-r12 || status=1; \
	$(MAKE) --no-print-directory ci-g1500 > build/ci-g1500.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-l8; derivative=$$?; \
	wait $$grade; grade_status=$$?; \
	wait $$spare; spare_status=$$?; \
	cat build/ci-g1500.log build/ci-spare.log; \
	echo "ci: equivalence and chain checks exit $$status, grade exit $$grade_status, derivative exit $$derivative, spare base and release 1.6 exit $$spare_status"; \
	test $$status -eq 0 -a $$grade_status -eq 0 -a $$derivative -eq 0 -a $$spare_status -eq 0

# The 1,500 MHz grade in CI: synthesis and the flow through detailed routing,
# the timing ECO and threshold recovery, judged as the frozen flow is, then
# the early run on its placement, its floorplan check and its equivalence
.PHONY: ci-g1500
ci-g1500: g1500
	$(SIGNOFF_G1500_RUN) --only placement,macros,grid,routing,slack --out build/signoff_layout_g1500
	$(MAKE) --no-print-directory early-g1500
	$(MAKE) --no-print-directory floorplan-check-g1500
	$(MAKE) --no-print-directory equiv-g1500

# Functional ECO 1 on the released layout
include eco/eco1.mk

# Release 1.2: a new layout of ECO 1's netlist
include flow/r12/r12.mk

# 1,500 MHz grade
include flow/g1500/g1500.mk
include flow/l8/l8.mk

# Release 1.5: spare groups on release 1.2's layout
include flow/spare/spare.mk

# Release 1.6: functional ECO 2 in metal only on the spare base
include eco2/eco2.mk

SIGNOFF_ECO1_RUN = signoff run signoff/lopperon_spu_eco1.toml
ECO1_CHECK_VARS = CHECK_DIR=$(ECO1_DIR)/checks CHECK_NETLIST=$(ECO1_RESULTS)/6_final.v \
	CHECK_DEF=$(ECO1_RESULTS)/6_final.def CHECK_SDC=$(ECO1_RESULTS)/6_final.sdc \
	CHECK_SPEF=$(ECO1_RESULTS)/6_final.spef CHECK_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
	CHECK_TESTBENCH=$(ECO1_SRC)/tb/lopperon_spu_tb.sv
ECO1_VIEW_VARS = VIEWS_VARIANT=eco1 VIEWS_DIR=$(PROJECT_DIR)/build/views_eco1 \
	VIEWS_SDC=$(ECO1_SRC)/lopperon_spu.sdc VIEWS_MODE_SDC='constraints/lopperon_spu.sdc eco/eco1.sdc' \
	VIEWS_TESTBENCH=$(ECO1_SRC)/tb/lopperon_spu_tb.sv CHECK_DIR=$(ECO1_DIR)/checks

.PHONY: bench-eco1 bench-eco1-on-release layout-check-eco1 checks-eco1 views-eco1 check-views-eco1

# The patched copy's testbench, coverage and mutants, the mutants in the
# changed module alone
bench-eco1: eco1-sources
	$(SIGNOFF_ECO1_RUN) --only lock,design,bench,coverage,mutants --out build/signoff_bench_eco1

# The same bench on release 1.0's RTL with the testbench patch alone, where it
# must fail. It builds a copy of its own, because the date of build/eco1/src
# drives the ECO's layout, and the configuration reads the macro model from
# that folder.
ECO1_RELEASE_SRC = build/eco1_tbonly/src
ECO1_RELEASE_DESIGN = build/eco1_tbonly/design_eco1.json
bench-eco1-on-release: eco1-sources
	rm -rf $(dir $(ECO1_RELEASE_SRC))
	mkdir -p $(ECO1_RELEASE_SRC)
	cp -r rtl tb $(ECO1_RELEASE_SRC)
	patch -p1 -d $(ECO1_RELEASE_SRC) --no-backup-if-mismatch < $(ECO_TB_PATCH)
	sed 's|build/eco1/src/|$(ECO1_RELEASE_SRC)/|' eco/design_eco1.json > $(ECO1_RELEASE_DESIGN)
	$(SIGNOFF_ECO1_RUN) -D eco1_design=$(ECO1_RELEASE_DESIGN) --only lock,design,bench \
		--out build/signoff_bench_eco1_on_release

# Judge the patched layout as layout-check does, with the port buffers, and
# hold it to its start. Its goals need the bench figures of a whole run.
layout-check-eco1: eco1
	$(SIGNOFF_ECO1_RUN) --only placement,macros,grid,routing,slack,electrical,frozen --out build/signoff_layout_eco1

checks-eco1:
	@status=0; \
	$(MAKE) --no-print-directory check-crossings-eco1 || status=1; \
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_VARS) || status=1; \
	exit $$status

# The ring crossing cases with the checker that reaches into u_ring, which the
# sign-off's bench may not do. CROSSINGS_RTL=rtl runs them on release 1.0's
# RTL, where they fail.
# CROSSINGS_SRC=... takes the bench of another patched copy.
CROSSINGS_RTL ?= $(ECO1_SRC)/rtl
CROSSINGS_SRC ?= $(ECO1_SRC)
CROSSINGS_WORK ?= $(ECO1_DIR)/checks/crossings
CROSSINGS_TESTS = core_reset_sweep status_reset core_reset ring_reset
.PHONY: check-crossings-eco1
check-crossings-eco1: eco1-sources
	python3 scripts/check_crossings.py --rtl $(CROSSINGS_RTL) \
		--bench $(CROSSINGS_SRC)/tb/lopperon_spu_tb.sv $(CROSSINGS_SRC)/tb/ring_crossing_checks.sv \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --tests $(CROSSINGS_TESTS) \
		--work $(CROSSINGS_WORK)

views-eco1:
	$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS)

check-views-eco1:
	$(MAKE) --no-print-directory check-views $(ECO1_VIEW_VARS)

# Rebuild from a clean build to GDS, through ECO 1 and release 1.2's layout,
# run the whole sign-off and the own checks of each layout, then write and
# check the hand-off views of release 1.2. A release run adds the
# sign-off's release bars: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) clean
	$(MAKE) signoff-inputs
	$(MAKE) eco1
	$(MAKE) r12
	$(MAKE) g1500
	$(MAKE) l8
	$(MAKE) l8-power-sources
	$(MAKE) spare
	$(MAKE) eco2-sources
	$(MAKE) eco2-synth
	$(MAKE) eco2
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(SIGNOFF_ECO1_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-eco1 || status=1; \
	$(SIGNOFF_R12_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-r12 || status=1; \
	$(MAKE) --no-print-directory views-r12 || status=1; \
	$(MAKE) --no-print-directory check-views-r12 || status=1; \
	$(SIGNOFF_G1500_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-g1500 || status=1; \
	$(MAKE) --no-print-directory views-g1500 || status=1; \
	$(MAKE) --no-print-directory check-views-g1500 || status=1; \
	$(SIGNOFF_L8_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-l8 || status=1; \
	$(MAKE) --no-print-directory views-l8 || status=1; \
	$(MAKE) --no-print-directory check-views-l8 || status=1; \
	$(SIGNOFF_SPARE_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-spare || status=1; \
	$(MAKE) --no-print-directory floorplan-check-spare || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory views-spare || status=1; \
	$(MAKE) --no-print-directory check-views-spare || status=1; \
	$(MAKE) --no-print-directory spacing-check-spare || status=1; \
	$(SIGNOFF_ECO2_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-eco2 || status=1; \
	$(MAKE) --no-print-directory floorplan-check-eco2 || status=1; \
	$(MAKE) --no-print-directory check-spares-eco2 || status=1; \
	$(MAKE) --no-print-directory spacing-check-eco2 || status=1; \
	$(MAKE) --no-print-directory compare-layers-eco2 || status=1; \
	$(MAKE) --no-print-directory views-eco2 || status=1; \
	$(MAKE) --no-print-directory check-views-eco2 || status=1; \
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
# A second chain list, which CHECK_CHAINS must equal chain by chain
CHECK_STITCH_CHAINS ?=
CHECK_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_SRAM_MODEL = $(PROJECT_DIR)/tb/fakeram7_64x256.v
CHECK_TESTBENCH ?= tb/lopperon_spu_tb.sv
CHECK_PERIOD_PS ?= 741
CHECK_LANES ?= 16
CHECK_BENCH_TOP ?= lopperon_spu_tb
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
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --work $(CHECK_DIR)/scan \
		$(if $(CHECK_STITCH_CHAINS),--compare $(CHECK_STITCH_CHAINS))

# Bad copies of the final netlist, each of which the chain trace must refuse
.PHONY: test-chain-order
test-chain-order:
	python3 tests/chain_order/run_tests.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --work $(CHECK_DIR)/chain_order

check-unknowns:
	python3 scripts/check_unknowns.py --netlist $(CHECK_NETLIST) --period-ps $(CHECK_PERIOD_PS) \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL) --work $(CHECK_DIR)/unknowns

check-slvt:
	python3 scripts/check_slvt.py --netlist $(CHECK_NETLIST) --max-share 28

check-gating:
	python3 scripts/check_gating.py --netlist $(CHECK_NETLIST) --min-share 92 \
		--models $(CHECK_MODELS) --sram-model $(CHECK_SRAM_MODEL)

check-power:
	python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
		--sdc $(CHECK_SDC) --spef $(CHECK_SPEF) --platform $(PLATFORM_DIR) \
		--testbench $(CHECK_TESTBENCH) --bench-top $(CHECK_BENCH_TOP) --sram-model $(CHECK_SRAM_MODEL) \
		--period-ps $(CHECK_PERIOD_PS) --lanes $(CHECK_LANES) --work $(CHECK_DIR)/power --reports $(CHECK_DIR)

check-clocks:
	CLOCKS_WORK=$(CHECK_DIR)/clocks CLOCKS_PLANNED_UTILIZATION=62 \
	CLOCKS_DEF=$(CHECK_DEF) CLOCKS_SDC=$(CHECK_SDC) CLOCKS_SPEF=$(CHECK_SPEF) \
	CLOCKS_LEFS='$(CHECK_LEFS)' CLOCKS_LIBS='$(CHECK_SLOW_LIBS)' \
	timeout 1800 openroad -exit -no_splash -no_init scripts/check_clocks.tcl

# Records of the final layout
# They run in the layout tool, which reads the routed DEF and SPEF as well,
# except the worst paths (below). They are kept out of CHECKS, because they
# judge nothing. The platform holds a
# later SIMPLE RVT library at FF as well, so the fast set is picked by date to
# match the files that the flow reads.
CHECK_FAST_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
REPORT_DIR = $(PROJECT_DIR)/build/reports

.PHONY: report-repair report-tree report-paths report-scan-enable

report-repair:
	REPAIR_DEF=$(CHECK_DEF) REPAIR_SDC=$(CHECK_SDC) REPAIR_SPEF=$(CHECK_SPEF) \
	REPAIR_CHAINS=$(CHECK_CHAINS) REPAIR_LEFS='$(CHECK_LEFS)' \
	REPAIR_CORNER=FF REPAIR_LIBS='$(CHECK_FAST_LIBS)' REPAIR_REPORT=$(REPORT_DIR)/repair_by_class.rpt \
	timeout 1800 $(OPENROAD_EXE) -exit -no_splash -no_init scripts/repair_report.tcl

# Each corner is timed in a session of its own, once with the sign-off's
# driver on the clock ports and once from an ideal edge at the clock pins, as
# the hand-off views count
report_tree = TREE_DEF=$(CHECK_DEF) TREE_SDC=$(CHECK_SDC) TREE_SPEF=$(CHECK_SPEF) TREE_LEFS='$(CHECK_LEFS)' \
	TREE_CORNER=$(1) TREE_LIBS='$(2)' TREE_EDGE=$(3) TREE_REPORT=$(REPORT_DIR)/clock_tree_$(4).rpt \
	timeout 1800 $(OPENROAD_EXE) -exit -no_splash -no_init scripts/clock_tree_report.tcl

report-tree:
	$(call report_tree,SS,$(CHECK_SLOW_LIBS),driver,ss)
	$(call report_tree,FF,$(CHECK_FAST_LIBS),driver,ff)
	$(call report_tree,SS,$(CHECK_SLOW_LIBS),pin,ss_pin)
	$(call report_tree,FF,$(CHECK_FAST_LIBS),pin,ff_pin)

# Worst paths by class on the sign-off's parasitics, setup at SS and hold at FF
# They run in OpenROAD: on the layout of release run 2 the layout tool's timer
# gave the output port's setup slack 31.6 ps and the lane filter's 1.5 ps away
# from the sign-off's, where OpenROAD's agree within 0.1 ps.
# in the functional mode. The timer here leaves the registers behind a clock
# gate whose test enable is held at 1 untimed, so the shift mode is read from
# the sign-off's own reports.
PATHS_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/lopperon_spu/parasitics
PATHS_SDC_FILES ?= constraints/lopperon_spu.sdc
report_paths = PATHS_CORNER=$(1) PATHS_MODE=func PATHS_CHECK=$(2) PATHS_LIBS='$(3)' \
	PATHS_REPORT=$(REPORT_DIR)/paths_func_$(1)_$(2).rpt PATHS_LEFS='$(CHECK_LEFS)' PATHS_DEF=$(CHECK_DEF) \
	PATHS_SPEF=$(PATHS_SPEF_DIR)/$(1).spef PATHS_SDC='constraints/func.sdc $(PATHS_SDC_FILES)' \
	timeout 1800 openroad -threads 4 -exit -no_splash -no_init scripts/path_report.tcl

report-paths:
	$(call report_paths,SS,setup,$(CHECK_SLOW_LIBS))
	$(call report_paths,FF,hold,$(CHECK_FAST_LIBS))

# Leakage and total power by threshold and cell class at the power corner
# It runs in OpenROAD, like the power check, on the typical Liberty.
# LEAKAGE_CORNER=SS gives the slow corner's figures.
LEAKAGE_CORNER ?= TT
.PHONY: report-leakage
report-leakage:
	LEAKAGE_DEF=$(CHECK_DEF) LEAKAGE_SDC=$(CHECK_SDC) LEAKAGE_SPEF=$(CHECK_SPEF) LEAKAGE_LEFS='$(CHECK_LEFS)' \
	LEAKAGE_CORNER=$(LEAKAGE_CORNER) LEAKAGE_LIBS='$(call view_libs,$(LEAKAGE_CORNER))' \
	LEAKAGE_REPORT=$(REPORT_DIR)/leakage_$(LEAKAGE_CORNER).rpt \
	timeout 1800 openroad -threads 4 -exit -no_splash -no_init scripts/leakage_report.tcl

# scan_en against the clock at the scan flops and gates, each corner in a
# session of its own
report_enable = ENABLE_DEF=$(CHECK_DEF) ENABLE_SDC=$(CHECK_SDC) ENABLE_SPEF=$(CHECK_SPEF) \
	ENABLE_LEFS='$(CHECK_LEFS)' ENABLE_CORNER=$(1) ENABLE_LIBS='$(2)' \
	ENABLE_REPORT=$(REPORT_DIR)/scan_enable_$(1).rpt \
	timeout 1800 $(OPENROAD_EXE) -exit -no_splash -no_init scripts/scan_enable_report.tcl

report-scan-enable:
	$(call report_enable,SS,$(CHECK_SLOW_LIBS))
	$(call report_enable,FF,$(CHECK_FAST_LIBS))

# DRC coverage
# Each sign-off run checks a fifth of the die's windows, drawn by its seed. The
# extra seeds run the drc group alone, each into a folder of its own, and the
# window tally places every drawn window on the die's grid, the whole run's
# windows included.
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13
DRC_THREADS = 3
DRC_UNDRAWN_JOBS = 12
DRC_DIR = $(PROJECT_DIR)/build/drc
SIGNOFF_DRC = $(PROJECT_DIR)/build/signoff/lopperon_spu/drc
DIE_SIZE = 155.52 233.28
.PHONY: drc-seeds drc-windows drc-undrawn $(addprefix drc-seed-,$(DRC_SEEDS))

drc-seeds: $(addprefix drc-seed-,$(DRC_SEEDS))

$(addprefix drc-seed-,$(DRC_SEEDS)): drc-seed-%:
	mkdir -p $(DRC_DIR)
	$(SIGNOFF_RUN) --only drc --seed $* -j $(DRC_THREADS) --out $(DRC_DIR)/seed$* > $(DRC_DIR)/seed$*.log 2>&1; \
	status=$$?; tail -n 3 $(DRC_DIR)/seed$*.log; exit $$status

# The windows that no draw reached, checked with the platform's deck in a
# flat copy (signoff/pending says why)
drc-undrawn:
	$(PYTHON_EXE) scripts/drc_undrawn.py --jobs $(DRC_UNDRAWN_JOBS) --die $(DIE_SIZE) \
		--gds $(RESULTS_DIR)/6_final.gds --deck $(PLATFORM_DIR)/drc/asap7.lydrc --work $(DRC_DIR)/undrawn \
		$(SIGNOFF_DRC) $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed)/drc) \
		| tee $(DRC_DIR)/undrawn.log; test $${PIPESTATUS[0]} -eq 0

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die $(DIE_SIZE) $(SIGNOFF_DRC) \
		$(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed)/drc) | tee $(DRC_DIR)/windows.log; \
	test $${PIPESTATUS[0]} -eq 0

# Release 1.2
SIGNOFF_R12_RUN = signoff run signoff/lopperon_spu_r12.toml
R12_CHECK_VARS = CHECK_DIR=$(R12_DIR)/checks CHECK_NETLIST=$(R12_RESULTS)/6_final.v \
	CHECK_DEF=$(R12_RESULTS)/6_final.def CHECK_SDC=$(R12_RESULTS)/6_final.sdc \
	CHECK_SPEF=$(R12_RESULTS)/6_final.spef CHECK_CHAINS=$(R12_VIEWS_DIR)/lopperon_spu_chains.txt \
	CHECK_STITCH_CHAINS=$(R12_RESULTS)/scan_chains.txt \
	CHECK_TESTBENCH=$(ECO1_SRC)/tb/lopperon_spu_tb.sv REPORT_DIR=$(R12_DIR)/reports
R12_VIEWS_DIR = $(PROJECT_DIR)/build/views_r12
R12_VIEW_VARS = VIEWS_VARIANT=r12 VIEWS_DIR=$(R12_VIEWS_DIR) \
	VIEWS_SDC=$(ECO1_SRC)/lopperon_spu.sdc VIEWS_MODE_SDC='constraints/lopperon_spu.sdc eco/eco1.sdc' \
	VIEWS_TESTBENCH=$(ECO1_SRC)/tb/lopperon_spu_tb.sv CHECK_DIR=$(R12_DIR)/checks

.PHONY: layout-check-r12 checks-r12 views-r12 check-views-r12 report-repair-r12

# Judge the new layout as layout-check-eco1 does, against release 1.1's
layout-check-r12: r12
	$(SIGNOFF_R12_RUN) --only placement,macros,grid,routing,slack,electrical,frozen --out build/signoff_layout_r12

# The scan check shifts through the chains in the order of the hand-off view,
# which is traced from the final netlist, and holds it to the stitch's list.
checks-r12:
	$(MAKE) --no-print-directory views-chains $(R12_VIEW_VARS)
	$(MAKE) --no-print-directory checks $(R12_CHECK_VARS)

report-repair-r12:
	$(MAKE) --no-print-directory report-repair $(R12_CHECK_VARS)

views-r12:
	$(MAKE) --no-print-directory views $(R12_VIEW_VARS)

check-views-r12:
	$(MAKE) --no-print-directory check-views $(R12_VIEW_VARS)

# Equivalence of release 1.2's final database with ECO 1's RTL
.PHONY: equiv-r12
equiv-r12: eco1-sources
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R12_RESULTS)/6_final.odb \
		VERILOG_FILES="$$(ls $(ECO1_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" EQUIV_DIR=$(R12_DIR)/equiv

# 1,500 MHz grade
SIGNOFF_G1500_RUN = signoff run signoff/lopperon_spu_1500.toml
G1500_VIEWS_DIR = $(PROJECT_DIR)/build/views_g1500
G1500_CHECK_VARS = CHECK_DIR=$(G1500_DIR)/checks CHECK_NETLIST=$(G1500_RESULTS)/6_final.v \
	CHECK_DEF=$(G1500_RESULTS)/6_final.def CHECK_SDC=$(G1500_RESULTS)/6_final.sdc \
	CHECK_SPEF=$(G1500_RESULTS)/6_final.spef CHECK_CHAINS=$(G1500_VIEWS_DIR)/lopperon_spu_chains.txt \
	CHECK_STITCH_CHAINS=$(G1500_RESULTS)/scan_chains.txt CHECK_PERIOD_PS=666 \
	CHECK_TESTBENCH=$(G1500_SRC)/tb/lopperon_spu_tb.sv REPORT_DIR=$(G1500_DIR)/reports
G1500_VIEW_VARS = VIEWS_VARIANT=g1500 VIEWS_DIR=$(G1500_VIEWS_DIR) VIEWS_SDC=$(G1500_SRC)/lopperon_spu.sdc \
	VIEWS_MODE_SDC='$(G1500_SDC_FILES)' VIEWS_LIMITS=signoff/lopperon_spu_1500.limits.toml CHECK_PERIOD_PS=666 \
	VIEWS_TIMER_TCL=$(G1500_VIEWS_TIMER_TCL) \
	VIEWS_TESTBENCH=$(G1500_SRC)/tb/lopperon_spu_tb.sv CHECK_DIR=$(G1500_DIR)/checks

.PHONY: layout-check-g1500 early-g1500 floorplan-check-g1500 checks-g1500 views-g1500 check-views-g1500 \
	report-repair-g1500 report-tree-g1500 report-paths-g1500 report-paths-r12 equiv-g1500

# Judge the grade's layout as layout-check-r12 does, against release 1.2's
layout-check-g1500: g1500
	$(SIGNOFF_G1500_RUN) --only placement,macros,grid,routing,slack,electrical,frozen --out build/signoff_layout_g1500

# Constraints and taps on the placed grade, and its floorplan and scan
# targets once the chains are stitched after the tree
early-g1500: g1500-place
	$(SIGNOFF_G1500_RUN) --early $(G1500_RESULTS)/3_place.odb.def --out build/signoff_early_g1500

floorplan-check-g1500: g1500-cts
	python3 scripts/check_floorplan.py $(G1500_RESULTS)/4_cts.odb.def --config flow/g1500/config.mk \
		--synth-netlist $(G1500_START_NETLIST) --chains $(G1500_RESULTS)/scan_chains.txt

checks-g1500:
	$(MAKE) --no-print-directory views-chains $(G1500_VIEW_VARS)
	$(MAKE) --no-print-directory checks $(G1500_CHECK_VARS)

report-repair-g1500:
	$(MAKE) --no-print-directory report-repair $(G1500_CHECK_VARS)

report-tree-g1500:
	$(MAKE) --no-print-directory report-tree $(G1500_CHECK_VARS)

# Worst paths by class on the sign-off's parasitics, with the threshold mix
# of each, for the grade and for release 1.2
report-paths-g1500:
	$(MAKE) --no-print-directory report-paths $(G1500_CHECK_VARS) PATHS_SDC_FILES='$(G1500_SDC_FILES)' \
		PATHS_SPEF_DIR=$(PROJECT_DIR)/build/signoff/lopperon_spu_1500/parasitics

report-paths-r12:
	$(MAKE) --no-print-directory report-paths $(R12_CHECK_VARS) PATHS_SDC_FILES='constraints/lopperon_spu.sdc eco/eco1.sdc' \
		PATHS_SPEF_DIR=$(PROJECT_DIR)/build/signoff/lopperon_spu_r12/parasitics

views-g1500:
	$(MAKE) --no-print-directory views $(G1500_VIEW_VARS)

# The views check, then every read input's port buffer and the pins'
# capacitance in the SS view
check-views-g1500:
	$(MAKE) --no-print-directory check-views $(G1500_VIEW_VARS)
	python3 scripts/port_buffers.py --netlist $(G1500_RESULTS)/6_final.v --models $(CHECK_MODELS) \
		--sram-model $(CHECK_SRAM_MODEL) --liberty $(G1500_VIEWS_DIR)/lopperon_spu_slow.lib --require

# Equivalence of the grade's final database with ECO 1's RTL
equiv-g1500: eco1-sources
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(G1500_RESULTS)/6_final.odb \
		VERILOG_FILES="$$(ls $(ECO1_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" EQUIV_DIR=$(G1500_DIR)/equiv

# Worst slack of each west interface with the grade's budgets and with the
# 1,350 MHz grade's, which a top that keeps its absolute arrivals gives. It
# times the sign-off's SS parasitics of the grade.
G1500_PORTS_SPEF ?= build/signoff/lopperon_spu_1500/parasitics/SS.spef
report_ports = PORTS_LEFS='$(CHECK_LEFS)' PORTS_LIBS='$(CHECK_SLOW_LIBS)' PORTS_DEF=$(G1500_RESULTS)/6_final.def \
	PORTS_SPEF=$(G1500_PORTS_SPEF) PORTS_SDC='constraints/func.sdc $(G1500_SDC_FILES)' PORTS_BUDGETS='$(1)' \
	PORTS_REPORT=$(G1500_DIR)/reports/port_slack_$(2).rpt \
	timeout 1800 openroad -threads 4 -exit -no_splash -no_init scripts/port_slack.tcl

.PHONY: report-ports-g1500
report-ports-g1500:
	$(call report_ports,,1500)
	$(call report_ports,window 300 template 370 descriptor 333 result 370,1350)
