# Release 1.5: spare groups on release 1.2's routed layout

SPARE_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/spare
SPARE_DIR = $(PROJECT_DIR)/build/spare
SPARE_ORFS = $(ORFS) FLOW_VARIANT=spare DESIGN_CONFIG=$(PROJECT_DIR)/flow/spare/config.mk \
	SYNTH_NETLIST_FILES=$(ECO1_NETLIST) \
	-o $(SPARE_RESULTS)/1_2_yosys.v -o $(SPARE_RESULTS)/1_2_yosys.sdc
TECH_LEF_FILE = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Route nets with every other net held
# held_route DIR NAME START_DEF NETS_FILE OUT_DEF FLOW [KEEP_RULES]
# With KEEP_RULES set, the new wires keep the held nets' non-default spacing.
define held_route
	python3 scripts/held_route.py prepare --def $(3) --nets $(4) --lef $(TECH_LEF_FILE) \
		--out $(1)/$(2)_scratch.def $(if $(7),--rules $(1)/$(2)_rules.txt)
	$(6) run RUN_SCRIPT=$(PROJECT_DIR)/flow/held_route.tcl RUN_LOG_NAME_STEM=$(2)_route \
		HELD_NAME=$(2) HELD_SCRATCH_DEF=$(1)/$(2)_scratch.def HELD_ROUTED_DEF=$(1)/$(2)_routed.def \
		HELD_RULES=$(if $(7),$(1)/$(2)_rules.txt)
	python3 scripts/held_route.py splice --def $(3) --routed $(1)/$(2)_routed.def --nets $(4) \
		--out $(5)
endef

.PHONY: spare spare-insert spare-held-route
SPARE_REPORTS = $(BUILD_DIR)/reports/$(PLATFORM)/$(DESIGN_NAME)/spare
SPARE_LOGS = $(BUILD_DIR)/logs/$(PLATFORM)/$(DESIGN_NAME)/spare

# Passes of placement and routing
# A spare whose own M2 shapes meet a held wire shows as a router violation,
# and one whose pins the held wires shut in stops the router; the next pass
# places the spares clear of those places.
SPARE_PASSES = 1 2 3 4 5 6 7 8 9 10 11 12

spare-held-route:
	$(call held_route,$(SPARE_RESULTS),7_spare,$(SPARE_RESULTS)/6_spare_unrouted.def,\
		$(SPARE_RESULTS)/spare_nets.txt,$(SPARE_RESULTS)/6_spare_routed.def,$(SPARE_ORFS))

# Insert the spares, route their tie nets with every other net held, and
# write the result as the fill stage, from which the final report and GDS
# merge run
$(R12_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory r12

SPARE_INPUTS = flow/spare/config.mk flow/spare/spare.tcl flow/spare/read_layout.tcl flow/spare/dont_touch.tcl flow/held_route.tcl \
	scripts/held_route.py

spare-insert: $(SPARE_RESULTS)/6_1_fill.odb

$(SPARE_RESULTS)/6_1_fill.odb: $(R12_RESULTS)/6_final.odb $(SPARE_INPUTS)
	mkdir -p $(SPARE_RESULTS)
	cp $(R12_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_r12.odb
	cp $(R12_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_r12.sdc
	cp $(R12_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/scan_chains.txt
	rm -f $(SPARE_RESULTS)/spare_avoid.txt
	for pass in $(SPARE_PASSES); do \
		echo "spare: pass $$pass"; \
		rm -f $(SPARE_LOGS)/7_spare_route.log; \
		$(SPARE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare/spare.tcl RUN_LOG_NAME_STEM=7_spare \
			SPARE_AVOID=$(SPARE_RESULTS)/spare_avoid.txt || exit 1; \
		if $(MAKE) --no-print-directory spare-held-route; then \
			python3 scripts/held_route.py violations --report $(SPARE_REPORTS)/7_spare_drc.rpt \
				--avoid $(SPARE_RESULTS)/spare_avoid.txt --scratch $(SPARE_RESULTS)/7_spare_scratch.def; \
			status=$$?; \
		elif [ -f $(SPARE_LOGS)/7_spare_route.log ]; then \
			python3 scripts/held_route.py access --log $(SPARE_LOGS)/7_spare_route.log \
				--def $(SPARE_RESULTS)/6_spare_unrouted.def --avoid $(SPARE_RESULTS)/spare_avoid.txt; \
			status=$$?; \
		else \
			exit 1; \
		fi; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 3 -o $$pass = $(lastword $(SPARE_PASSES)) ]; then exit 1; fi; \
	done
	$(SPARE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare/read_layout.tcl RUN_LOG_NAME_STEM=7_spare_read \
		SPARE_DEF=$(SPARE_RESULTS)/6_spare_routed.def
	cp $(SPARE_RESULTS)/6_r12.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	rm -f $(SPARE_RESULTS)/7_spare_scratch.def

spare: $(SPARE_RESULTS)/6_final.def

# Hold the spares after routing and after the final report to the places
# that the stage gave them
$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/6_1_fill.odb
	$(SPARE_ORFS) do-6_report do-gds
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	for stage in 6_spare_routed 6_final; do \
		python3 scripts/check_spares.py $(SPARE_RESULTS)/$$stage.def --reference $(SPARE_RESULTS)/6_spare_unrouted.def \
			--lefs '$(CHECK_LEFS)' || exit 1; \
	done

# Checks and views of the spare base
SIGNOFF_SPARE_RUN = signoff run signoff/lopperon_spu_spare.toml
SPARE_VIEWS_DIR = $(PROJECT_DIR)/build/views_spare
SPARE_LIST = $(SPARE_VIEWS_DIR)/lopperon_spu_spares.txt
SPARE_REFERENCE = floorplan/spares.txt
SPARE_CHECK_VARS = CHECK_DIR=$(SPARE_DIR)/checks CHECK_NETLIST=$(SPARE_RESULTS)/6_final.v \
	CHECK_DEF=$(SPARE_RESULTS)/6_final.def CHECK_SDC=$(SPARE_RESULTS)/6_final.sdc \
	CHECK_SPEF=$(SPARE_RESULTS)/6_final.spef CHECK_CHAINS=$(SPARE_VIEWS_DIR)/lopperon_spu_chains.txt \
	CHECK_STITCH_CHAINS=$(SPARE_RESULTS)/scan_chains.txt \
	CHECK_TESTBENCH=$(ECO1_SRC)/tb/lopperon_spu_tb.sv REPORT_DIR=$(SPARE_DIR)/reports
SPARE_VIEW_VARS = VIEWS_VARIANT=spare VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEWS_CONFIG=$(PROJECT_DIR)/flow/spare/config.mk \
	VIEWS_SDC=$(ECO1_SRC)/lopperon_spu.sdc VIEWS_MODE_SDC='constraints/lopperon_spu.sdc eco/eco1.sdc' \
	VIEWS_TESTBENCH=$(ECO1_SRC)/tb/lopperon_spu_tb.sv CHECK_DIR=$(SPARE_DIR)/checks

.PHONY: checks-spare views-spare check-views-spare report-repair-spare equiv-spare

# The own checks, the scan check shifting through the chains of the view
checks-spare:
	$(MAKE) --no-print-directory views-chains $(SPARE_VIEW_VARS)
	$(MAKE) --no-print-directory checks $(SPARE_CHECK_VARS)

report-repair-spare:
	$(MAKE) --no-print-directory report-repair $(SPARE_CHECK_VARS)

# The hand-off views of release 1.2 and the spare list
views-spare:
	$(MAKE) --no-print-directory views $(SPARE_VIEW_VARS)
	$(MAKE) --no-print-directory spare-list

# The views check, the LEF's pins against release 1.2's by name, edge and
# order, and the committed spare list against the one just written
check-views-spare:
	$(MAKE) --no-print-directory check-views $(SPARE_VIEW_VARS)
	python3 scripts/compare_lef_pins.py $(R12_VIEWS_DIR)/lopperon_spu.lef $(SPARE_VIEWS_DIR)/lopperon_spu.lef
	diff $(SPARE_REFERENCE) $(SPARE_LIST)

# Equivalence of the spare base's final database with ECO 1's RTL
equiv-spare: eco1-sources
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SPARE_RESULTS)/6_final.odb \
		VERILOG_FILES="$$(ls $(ECO1_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" EQUIV_DIR=$(SPARE_DIR)/equiv
SPARE_CHECK_DEF ?= $(SPARE_RESULTS)/6_final.def
SPARE_CONNECTED ?=

.PHONY: floorplan-check-spare spare-list check-spares layout-check-spare

# The floorplan check with the spare items: groups, area, starting
# utilization and the reach from control and lane cells
floorplan-check-spare: spare
	python3 scripts/check_floorplan.py $(SPARE_RESULTS)/6_final.def --config flow/spare/config.mk \
		--synth-netlist $(R12_RESULTS)/1_2_yosys.v --spares --spare-list $(SPARE_REFERENCE)

# The spare list view, committed as floorplan/spares.txt with its generator
spare-list: spare
	mkdir -p $(SPARE_VIEWS_DIR)
	python3 scripts/spare_list.py $(SPARE_RESULTS)/6_final.def --out $(SPARE_LIST)

# Every spare present, in its place and unconnected apart from its tie
check-spares:
	python3 scripts/check_spares.py $(SPARE_CHECK_DEF) --reference $(SPARE_REFERENCE) --lefs '$(CHECK_LEFS)' \
		$(if $(SPARE_CONNECTED),--connected $(SPARE_CONNECTED))

layout-check-spare: spare
	$(SIGNOFF_SPARE_RUN) --only placement,macros,grid,routing,slack,frozen --out build/signoff_layout_spare

# The spare base in CI: the stage on release 1.2's routed layout, judged by
# the layout groups and the frozen check, the floorplan check's spare items
# and the equivalence of its final database with ECO 1's RTL
.PHONY: ci-spare
ci-spare: layout-check-spare
	$(MAKE) --no-print-directory floorplan-check-spare
	$(MAKE) --no-print-directory equiv-spare

# Metal-only trial
# A copy of the spare base takes the change file's edits on spares, routes
# the changed nets alone with every other net held, and writes the result as
# the fill stage of a variant of its own. It is judged by
# signoff/lopperon_spu_spare_trial.toml (make metal-trial-check), and is no
# release.
TRIAL_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/spare_trial
TRIAL_REPORTS = $(BUILD_DIR)/reports/$(PLATFORM)/$(DESIGN_NAME)/spare_trial
TRIAL_ORFS = $(ORFS) FLOW_VARIANT=spare_trial DESIGN_CONFIG=$(PROJECT_DIR)/flow/spare/config.mk \
	SYNTH_NETLIST_FILES=$(ECO1_NETLIST) \
	-o $(TRIAL_RESULTS)/1_2_yosys.v -o $(TRIAL_RESULTS)/1_2_yosys.sdc
METAL_CHANGE ?= eco/metal_trial.tcl

.PHONY: metal-trial metal-trial-check

metal-trial: $(TRIAL_RESULTS)/6_final.def

$(TRIAL_RESULTS)/6_final.def: $(SPARE_RESULTS)/6_final.def $(METAL_CHANGE) flow/metal_only.tcl \
		flow/spare/dont_touch.tcl flow/held_route.tcl scripts/held_route.py
	rm -rf $(TRIAL_RESULTS)
	mkdir -p $(TRIAL_RESULTS)
	cp $(SPARE_RESULTS)/6_final.odb $(TRIAL_RESULTS)/6_base.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/6_base.sdc
	cp $(SPARE_RESULTS)/scan_chains.txt $(TRIAL_RESULTS)/scan_chains.txt
	cd $(SPARE_RESULTS) && sha256sum 6_final.def | tee $(TRIAL_RESULTS)/base_def.sha256
	$(TRIAL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_only.tcl RUN_LOG_NAME_STEM=7_metal \
		METAL_CHANGE=$(abspath $(METAL_CHANGE))
	$(call held_route,$(TRIAL_RESULTS),7_metal,$(TRIAL_RESULTS)/6_metal_unrouted.def,\
		$(TRIAL_RESULTS)/metal_nets.txt,$(TRIAL_RESULTS)/6_metal_routed.def,$(TRIAL_ORFS))
	python3 scripts/held_route.py violations --report $(TRIAL_REPORTS)/7_metal_drc.rpt
	rm -f $(TRIAL_RESULTS)/7_metal_scratch.def
	$(TRIAL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare/read_layout.tcl RUN_LOG_NAME_STEM=7_metal_read \
		SPARE_DEF=$(TRIAL_RESULTS)/6_metal_routed.def
	cp $(TRIAL_RESULTS)/6_base.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	$(TRIAL_ORFS) do-6_report do-gds
	cp $(TRIAL_RESULTS)/6_1_fill.sdc $(TRIAL_RESULTS)/6_final.sdc

# Judge the trial: frozen base layers and changed nets, equivalence, slack
# and clocks, with the spares checked against the base's list
metal-trial-check: metal-trial
	cd $(SPARE_RESULTS) && sha256sum -c $(TRIAL_RESULTS)/base_def.sha256
	signoff run signoff/lopperon_spu_spare_trial.toml \
		--only design,bench,placement,routing,frozen,equiv,slack,clocks,electrical,drc,lvs,goals \
		--out build/signoff_metal_trial
	$(MAKE) --no-print-directory check-spares SPARE_CHECK_DEF=$(TRIAL_RESULTS)/6_final.def \
		SPARE_CONNECTED='spare_g08_inv spare_g28_inv spare_g19_flop spare_g19_icg'
