# Equivalence of the eight-lane RTL at sixteen lanes with ECO 1's RTL

# eqcheck takes no word-level candidate, so the patched RTL is synthesized
# with LANES = 16 and that netlist is proved against a reference of ECO 1's
# RTL. The libraries are those of tools/equiv.mk.
LANES_EQUIV_DIR = $(L8_DIR)/equiv16
LANES_EQUIV_GOLDEN_TOP = lopperon_spu
LANES_EQUIV_GOLDEN_SRC = $(ECO1_SRC)
LANES_EQUIV_TOP = $(L8_DESIGN)
LANES_EQUIV_SRC ?= $(L8_SRC)
LANES_EQUIV_LANES = 16
LANES_EQUIV_THREADS ?= 4
LANES_EQUIV_BUDGET_S ?= 1200

# The period only steers the mapping.
LANES_EQUIV_PERIOD_PS = 741

lanes_equiv_files = $$(cd $(1) && ls rtl/*.v | LC_ALL=C sort | tr '\n' ' ')

.PHONY: equiv-l8-16

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder and reads its inputs from in/ below it.
# Only exit 0 passes.
equiv-l8-16: l8-sources
	rm -rf $(LANES_EQUIV_DIR)
	mkdir -p $(LANES_EQUIV_DIR)/in $(LANES_EQUIV_DIR)/out
	@echo "equiv-l8-16: reference of $(LANES_EQUIV_GOLDEN_TOP) from $(LANES_EQUIV_GOLDEN_SRC)"
	cd $(LANES_EQUIV_GOLDEN_SRC) && gatesyn ref --top $(LANES_EQUIV_GOLDEN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--findings $(LANES_EQUIV_DIR)/in/reference.v.findings -o $(LANES_EQUIV_DIR)/in/reference.v \
		$(call lanes_equiv_files,$(LANES_EQUIV_GOLDEN_SRC))
	@echo "equiv-l8-16: netlist of $(LANES_EQUIV_TOP) at LANES = $(LANES_EQUIV_LANES) from $(LANES_EQUIV_SRC)"
	cd $(LANES_EQUIV_SRC) && gatesyn --top $(LANES_EQUIV_TOP) -G LANES=$(LANES_EQUIV_LANES) \
		$(addprefix --lib ,$(EQUIV_LIBS)) --threads $(LANES_EQUIV_THREADS) --period $(LANES_EQUIV_PERIOD_PS) \
		--same-polarity --registers keep --provable --stages $(LANES_EQUIV_DIR)/in/stages \
		-o $(LANES_EQUIV_DIR)/in/netlist.v $(call lanes_equiv_files,$(LANES_EQUIV_SRC)) \
		> $(LANES_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(LANES_EQUIV_DIR)/synth.log; exit 1; }
	sed -e "s|@GOLDEN_TOP@|$(LANES_EQUIV_GOLDEN_TOP)|" -e "s|@TOP@|$(LANES_EQUIV_TOP)|" \
		-e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(LANES_EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(LANES_EQUIV_BUDGET_S)|" $(PROJECT_DIR)/tools/equiv_lanes.yml > $(LANES_EQUIV_DIR)/job.yml
	@echo "equiv-l8-16: proving the netlist against the reference"
	cd $$(realpath $(LANES_EQUIV_DIR)) && \
	eqcheck --config job.yml 2>&1 | tee out/run.log; \
	status=$${PIPESTATUS[0]}; \
	echo "equiv-l8-16: eqcheck exit $$status"; \
	exit $$status
