# Release 1.6: functional ECO 2 in metal only on the spare base

ECO2_RTL_PATCH ?= eco2/rtl.patch
ECO2_TB_PATCH ?= eco2/tb.patch
ECO2_DIR = $(PROJECT_DIR)/build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_SYNTH = $(BUILD_DIR)/synth/eco2
ECO2_NETLIST = $(ECO2_SYNTH)/$(DESIGN_NAME).v
SIGNOFF_ECO2_RUN = signoff run signoff/lopperon_spu_eco2.toml

.PHONY: eco2-sources eco2-synth bench-eco2 bench-eco2-on-release

# Patched sources
# ECO 1's patches come first, then ECO 2's. The constraints are ECO 1's.
eco2-sources: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO2_RTL_PATCH) $(ECO2_TB_PATCH) \
		$(wildcard rtl/*.v tb/*) eco/eco1.sdc eco2/eco2.mk
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO_TB_PATCH)
	patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO2_RTL_PATCH)
	$(if $(ECO2_TB_PATCH),patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $(ECO2_TB_PATCH))
	cat constraints/lopperon_spu.sdc eco/eco1.sdc > $(ECO2_SRC)/lopperon_spu.sdc
	touch $@

# Synthesize the patched RTL for the equivalence check
# It reads a copy of the RTL alone, so that a change of the testbench patch
# does not start synthesis again.
ECO2_RTL = $(ECO2_DIR)/rtl_only
eco2-synth: $(ECO2_NETLIST)

$(ECO2_RTL)/patched: $(ECO_RTL_PATCH) $(ECO2_RTL_PATCH) $(wildcard rtl/*.v) eco/eco1.sdc
	rm -rf $(ECO2_RTL)
	mkdir -p $(ECO2_RTL)
	cp -r rtl $(ECO2_RTL)
	patch -p1 -d $(ECO2_RTL) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -p1 -d $(ECO2_RTL) --no-backup-if-mismatch < $(ECO2_RTL_PATCH)
	cat constraints/lopperon_spu.sdc eco/eco1.sdc > $(ECO2_RTL)/lopperon_spu.sdc
	touch $@

$(ECO2_NETLIST): $(ECO2_RTL)/patched $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/flow/config.mk
	mkdir -p $(ECO2_SYNTH)
	SYNTH_DIR=$(ECO2_SYNTH) SDC_FILE=$(ECO2_RTL)/lopperon_spu.sdc \
	VERILOG_FILES="$$(ls $(ECO2_RTL)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" \
	$(SYNTHESIZE) 2>&1 | tee $(ECO2_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0

# The patched copy's testbench, coverage and mutants, the mutants in the
# changed module alone
bench-eco2: eco2-sources
	$(SIGNOFF_ECO2_RUN) --only lock,design,bench,coverage,mutants --out build/signoff_bench_eco2

# The same bench on release 1.5's RTL (ECO 1's) with ECO 2's testbench patch
# alone, which must fail on the runs that hold an index beyond the count and
# on no other, so the target passes only then
ECO2_RELEASE_SRC = build/eco2_tbonly/src
ECO2_RELEASE_DESIGN = build/eco2_tbonly/design_eco2.json
ECO2_RELEASE_MISSES = run/test=random,seed=1 run/test=errors run/test=ring_reset run/test=ring
bench-eco2-on-release: eco2-sources
	rm -rf $(dir $(ECO2_RELEASE_SRC))
	mkdir -p $(ECO2_RELEASE_SRC)
	cp -r rtl tb $(ECO2_RELEASE_SRC)
	patch -p1 -d $(ECO2_RELEASE_SRC) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -p1 -d $(ECO2_RELEASE_SRC) --no-backup-if-mismatch < $(ECO_TB_PATCH)
	patch -p1 -d $(ECO2_RELEASE_SRC) --no-backup-if-mismatch < $(ECO2_TB_PATCH)
	sed 's|build/eco2/src/|$(ECO2_RELEASE_SRC)/|' eco2/design_eco2.json > $(ECO2_RELEASE_DESIGN)
	if $(SIGNOFF_ECO2_RUN) -D eco2_design=$(ECO2_RELEASE_DESIGN) --only lock,design,bench \
		--out build/signoff_bench_eco2_on_release; then \
		echo "bench: release 1.5's RTL passed ECO 2's bench"; exit 1; fi
	python3 scripts/expect_bench_misses.py build/signoff_bench_eco2_on_release/report.json \
		--runs $(ECO2_RELEASE_MISSES)

# The metal-only change
# A copy of the spare base takes the change file's edits on spares, routes
# the changed nets alone with every other net held and clear of the held
# clock nets' non-default spacing, and writes the result as the fill stage of
# the variant eco2, from which the final report and GDS merge run.
ECO2_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(DESIGN_NAME)/eco2
ECO2_REPORTS = $(BUILD_DIR)/reports/$(PLATFORM)/$(DESIGN_NAME)/eco2
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2 DESIGN_CONFIG=$(PROJECT_DIR)/flow/spare/config.mk \
	SYNTH_NETLIST_FILES=$(ECO1_NETLIST) \
	-o $(ECO2_RESULTS)/1_2_yosys.v -o $(ECO2_RESULTS)/1_2_yosys.sdc
ECO2_CHANGE = eco2/change.tcl

# Digests of release 1.5's final DEF and of its GDS without dates
# The change must start from the layout that the wafers hold, so the rebuilt
# spare base is checked against them before the stage runs and before judging.
SPARE_DEF_SHA256 = 3b8a7e75f16988fc949fb69c20f41e16d74b79355d9e9a3436e5664fb56ca7dd
SPARE_GDS_DIGEST = f625b30a3446275203ab16aec625573146755474c78adb683bc2f046fce063c3
check_spare_base = echo "$(SPARE_DEF_SHA256)  $(SPARE_RESULTS)/6_final.def" | sha256sum -c && \
	test "$$(python3 scripts/gds_digest.py $(SPARE_RESULTS)/6_final.gds | cut -d' ' -f1)" = $(SPARE_GDS_DIGEST) && \
	echo "spare base: release 1.5's DEF and GDS digests"

.PHONY: eco2 eco2-layout

eco2: $(ECO2_RESULTS)/6_final.def

$(ECO2_RESULTS)/6_final.def: $(SPARE_RESULTS)/6_final.def $(ECO2_CHANGE) flow/metal_only.tcl \
		flow/spare/dont_touch.tcl flow/held_route.tcl scripts/held_route.py
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS)
	cp $(SPARE_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_base.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_base.sdc
	cp $(SPARE_RESULTS)/scan_chains.txt $(ECO2_RESULTS)/scan_chains.txt
	$(check_spare_base)
	$(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/metal_only.tcl RUN_LOG_NAME_STEM=7_metal \
		METAL_CHANGE=$(abspath $(ECO2_CHANGE))
	$(call held_route,$(ECO2_RESULTS),7_metal,$(ECO2_RESULTS)/6_metal_unrouted.def,\
		$(ECO2_RESULTS)/metal_nets.txt,$(ECO2_RESULTS)/6_metal_routed.def,$(ECO2_ORFS),keep_rules)
	python3 scripts/held_route.py violations --report $(ECO2_REPORTS)/7_metal_drc.rpt --nets $(ECO2_RESULTS)/metal_nets.txt
	rm -f $(ECO2_RESULTS)/7_metal_scratch.def
	$(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/spare/read_layout.tcl RUN_LOG_NAME_STEM=7_metal_read \
		SPARE_DEF=$(ECO2_RESULTS)/6_metal_routed.def
	cp $(ECO2_RESULTS)/6_base.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_report do-gds
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc

# Checks and views of release 1.6
ECO2_VIEWS_DIR = $(PROJECT_DIR)/build/views_eco2
ECO2_SPARE_LIST = $(ECO2_VIEWS_DIR)/lopperon_spu_spares.txt
# The spares that the change file connects, its tie nets left out
ECO2_USED_SPARES = $(sort $(filter-out %_low,$(shell grep -oE 'spare_g[0-9]+_[a-z0-9]+' $(ECO2_CHANGE))))
ECO2_CHECK_VARS = CHECK_DIR=$(ECO2_DIR)/checks CHECK_NETLIST=$(ECO2_RESULTS)/6_final.v \
	CHECK_DEF=$(ECO2_RESULTS)/6_final.def CHECK_SDC=$(ECO2_RESULTS)/6_final.sdc \
	CHECK_SPEF=$(ECO2_RESULTS)/6_final.spef CHECK_CHAINS=$(ECO2_VIEWS_DIR)/lopperon_spu_chains.txt \
	CHECK_STITCH_CHAINS=$(ECO2_RESULTS)/scan_chains.txt \
	CHECK_TESTBENCH=$(ECO2_SRC)/tb/lopperon_spu_tb.sv REPORT_DIR=$(ECO2_DIR)/reports
ECO2_VIEW_VARS = VIEWS_VARIANT=eco2 VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_CONFIG=$(PROJECT_DIR)/flow/spare/config.mk \
	VIEWS_SDC=$(ECO2_SRC)/lopperon_spu.sdc VIEWS_MODE_SDC='constraints/lopperon_spu.sdc eco/eco1.sdc' \
	VIEWS_TESTBENCH=$(ECO2_SRC)/tb/lopperon_spu_tb.sv CHECK_DIR=$(ECO2_DIR)/checks

.PHONY: layout-check-eco2 checks-eco2 floorplan-check-eco2 check-spares-eco2 spacing-check-spare \
	spacing-check-eco2 compare-layers-eco2 views-eco2 check-views-eco2 equiv-eco2 spare-list-eco2 ci-eco2

# Judge the change's layout by the layout groups and the frozen check, after
# the start's digests
layout-check-eco2: eco2
	$(check_spare_base)
	$(SIGNOFF_ECO2_RUN) --only placement,macros,grid,routing,slack,frozen --out build/signoff_layout_eco2

# The own checks, with the scan check shifting through the chains of the view,
# and the ring crossing cases on the patched RTL
checks-eco2: eco2-sources
	@status=0; \
	$(MAKE) --no-print-directory check-crossings-eco1 CROSSINGS_RTL=$(ECO2_SRC)/rtl CROSSINGS_SRC=$(ECO2_SRC) \
		CROSSINGS_WORK=$(ECO2_DIR)/checks/crossings || status=1; \
	$(MAKE) --no-print-directory views-chains $(ECO2_VIEW_VARS) || status=1; \
	$(MAKE) --no-print-directory checks $(ECO2_CHECK_VARS) || status=1; \
	exit $$status

# The floorplan check with the spare items, the spares in use checked for
# presence and place only
floorplan-check-eco2: eco2
	python3 scripts/check_floorplan.py $(ECO2_RESULTS)/6_final.def --config flow/spare/config.mk \
		--synth-netlist $(R12_RESULTS)/1_2_yosys.v --spares --spare-list $(SPARE_REFERENCE) \
		--connected $(ECO2_USED_SPARES)

# Every spare present and in its place, and each pin that the change file
# edits on the net that it names
check-spares-eco2: eco2
	python3 scripts/check_spares.py $(ECO2_RESULTS)/6_final.def --reference $(SPARE_REFERENCE) \
		--lefs '$(CHECK_LEFS)' --change $(ECO2_CHANGE)

# Wires against the clock nets' non-default spacing: it must pass on release
# 1.6 and fail on the spare base with exactly the two tie nets that release
# 1.6 routes again, so the target on the spare base passes only then
SPACING_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SPARE_SPACING_MISSES = spare_g20_low spare_g24_low
spacing-check-spare: spare
	mkdir -p $(SPARE_DIR)
	if python3 scripts/check_clock_spacing.py --def $(SPARE_RESULTS)/6_final.def --lef $(SPACING_LEF) \
		--report $(SPARE_DIR)/clock_spacing.rpt; then \
		echo "clock spacing: the spare base passed, where its two tie nets must fail"; exit 1; fi
	sed -n '/^net_a net_b layer/,/^$$/p' $(SPARE_DIR)/clock_spacing.rpt | awk 'NR > 1 && NF { print $$2 }' \
		| sort > $(SPARE_DIR)/clock_spacing_misses.txt
	echo $(SPARE_SPACING_MISSES) | tr ' ' '\n' | sort | diff - $(SPARE_DIR)/clock_spacing_misses.txt
	@echo "clock spacing: the spare base fails on $(SPARE_SPACING_MISSES) alone, as expected"

spacing-check-eco2: eco2
	mkdir -p $(ECO2_DIR)
	python3 scripts/check_clock_spacing.py --def $(ECO2_RESULTS)/6_final.def --lef $(SPACING_LEF) \
		--report $(ECO2_DIR)/clock_spacing.rpt

# The masks of the change: no layer below M1 may differ from release 1.5's
# GDS. The comparison runs once on a copy of the base with one cell moved,
# where it must fail.
ECO2_MOVED_GDS = $(ECO2_DIR)/layers/moved_cell.gds
compare-layers-eco2: eco2
	mkdir -p $(ECO2_DIR)/layers
	$(PYTHON_EXE) scripts/compare_gds_layers.py --before $(SPARE_RESULTS)/6_final.gds \
		--after $(ECO2_RESULTS)/6_final.gds --top $(DESIGN_NAME) --extra-layer 31/0=PLACEMENT_BLK --report $(ECO2_DIR)/layers/masks.rpt
	$(PYTHON_EXE) scripts/move_gds_cell.py $(SPARE_RESULTS)/6_final.gds $(ECO2_MOVED_GDS) spare_g20_nor2 0.054 0
	if $(PYTHON_EXE) scripts/compare_gds_layers.py --before $(SPARE_RESULTS)/6_final.gds \
		--after $(ECO2_MOVED_GDS) --top $(DESIGN_NAME) --extra-layer 31/0=PLACEMENT_BLK --report $(ECO2_DIR)/layers/moved_cell.rpt; then \
		echo "layer comparison: the copy with one cell moved passed"; exit 1; fi
	rm -f $(ECO2_MOVED_GDS)

# The hand-off views of release 1.6, with the spare list marking the spares
# in use. The LEF must keep release 1.5's pins by name, edge, order and shape.
views-eco2: eco2 eco2-sources
	$(MAKE) --no-print-directory views $(ECO2_VIEW_VARS)
	$(MAKE) --no-print-directory spare-list-eco2

spare-list-eco2: eco2
	mkdir -p $(ECO2_VIEWS_DIR)
	python3 scripts/spare_list.py $(ECO2_RESULTS)/6_final.def --used --out $(ECO2_SPARE_LIST)

check-views-eco2:
	$(MAKE) --no-print-directory check-views $(ECO2_VIEW_VARS)
	python3 scripts/compare_lef_pins.py --shapes $(SPARE_VIEWS_DIR)/lopperon_spu.lef $(ECO2_VIEWS_DIR)/lopperon_spu.lef
	test "$$(grep -c ' used ' $(ECO2_SPARE_LIST))" -eq $(words $(ECO2_USED_SPARES))

# Equivalence of the change's final database with the patched RTL
equiv-eco2: eco2-sources
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO2_RESULTS)/6_final.odb \
		VERILOG_FILES="$$(ls $(ECO2_SRC)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" EQUIV_DIR=$(ECO2_DIR)/equiv

# Release 1.6 in CI: the metal-only stage on the spare base, judged by the
# layout groups and the frozen check, the equivalence of its final database
# with the patched RTL, and the spacing check
ci-eco2: layout-check-eco2
	$(MAKE) --no-print-directory equiv-eco2
	$(MAKE) --no-print-directory spacing-check-eco2

# Picture of the window around the change: the used spares, the changed
# nets' wires by layer and the clock nets beside them
.PHONY: picture-eco2
picture-eco2: eco2
	timeout 300 $(PYTHON_EXE) scripts/change_picture.py --def $(ECO2_RESULTS)/6_final.def --lefs $(CHECK_LEFS) \
		--nets $(ECO2_RESULTS)/metal_nets.txt --spares $(ECO2_USED_SPARES) --out $(ECO2_DIR)/change.png

# DRC coverage of the spare base and of release 1.6
# The windows that the whole run's draw of the drc group did not reach are
# checked with the platform's deck in flat cuts (make drc-undrawn), and the
# windows that the changed nets cross are listed with the runs that drew them.
SPARE_SIGNOFF_DRC = $(PROJECT_DIR)/build/signoff/lopperon_spu_spare/drc
ECO2_SIGNOFF_DRC = $(PROJECT_DIR)/build/signoff/lopperon_spu_eco2/drc
UNDRAWN_JOBS ?= 4
# UNDRAWN_ONLY=cC_rR,... checks those undrawn windows alone.
UNDRAWN_ONLY ?=
.PHONY: drc-undrawn-spare drc-undrawn-eco2 drc-nets-eco2

drc-undrawn-spare:
	mkdir -p $(SPARE_DIR)
	$(PYTHON_EXE) scripts/drc_undrawn.py --jobs $(UNDRAWN_JOBS) --die $(DIE_SIZE) \
		--gds $(SPARE_RESULTS)/6_final.gds --deck $(PLATFORM_DIR)/drc/asap7.lydrc --work $(SPARE_DIR)/undrawn \
		$(if $(UNDRAWN_ONLY),--only $(UNDRAWN_ONLY)) $(SPARE_SIGNOFF_DRC) | tee $(SPARE_DIR)/undrawn.log; \
		test $${PIPESTATUS[0]} -eq 0

drc-undrawn-eco2:
	mkdir -p $(ECO2_DIR)
	$(PYTHON_EXE) scripts/drc_undrawn.py --jobs $(UNDRAWN_JOBS) --die $(DIE_SIZE) \
		--gds $(ECO2_RESULTS)/6_final.gds --deck $(PLATFORM_DIR)/drc/asap7.lydrc --work $(ECO2_DIR)/undrawn \
		$(if $(UNDRAWN_ONLY),--only $(UNDRAWN_ONLY)) $(ECO2_SIGNOFF_DRC) | tee $(ECO2_DIR)/undrawn.log; \
		test $${PIPESTATUS[0]} -eq 0

drc-nets-eco2:
	mkdir -p $(ECO2_DIR)
	$(PYTHON_EXE) scripts/net_windows.py --def $(ECO2_RESULTS)/6_final.def --nets $(ECO2_RESULTS)/metal_nets.txt \
		--before $(SPARE_RESULTS)/6_final.def --die $(DIE_SIZE) $(ECO2_SIGNOFF_DRC) | tee $(ECO2_DIR)/net_windows.log; test $${PIPESTATUS[0]} -eq 0
