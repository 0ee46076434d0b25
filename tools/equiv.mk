# Equivalence check

# Pick the netlist
# The default is the layout database that the flow wrote last. A Verilog
# netlist can be given instead (make equiv EQUIV_NETLIST=path/to/netlist.v).
EQUIV_LAYOUTS := $(wildcard $(addprefix $(RESULTS_DIR)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
ifndef EQUIV_NETLIST
EQUIV_NETLIST := $(firstword $(if $(EQUIV_LAYOUTS),$(shell ls -t $(EQUIV_LAYOUTS))))
endif

EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder and reads its inputs from in/ below it.
EQUIV_DIR = $(PROJECT_DIR)/build/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_REFERENCE = $(EQUIV_INPUTS)/reference.v
EQUIV_COPY = $(EQUIV_INPUTS)/netlist.v
EQUIV_JOB = $(EQUIV_DIR)/job.yml

# Slow-corner cells of every Vt, and the SRAM macro
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The RTL ties scan_out low and the layout drives it from the chains.
EQUIV_SCAN_OUT = scan_out

EQUIV_COMMA := ,
EQUIV_LIB_LIST = $(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(strip $(EQUIV_LIBS))))

# Write the reference
$(EQUIV_REFERENCE): $(VERILOG_FILES) $(PROJECT_DIR)/tools/equiv.mk
	mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) \
		--remove-port $(EQUIV_SCAN_OUT) --findings $@.findings -o $@ $(VERILOG_FILES)

# Write the job
$(EQUIV_JOB): $(PROJECT_DIR)/tools/equiv.yml $(PROJECT_DIR)/tools/equiv.mk
	mkdir -p $(@D)
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $< > $@

# Copy the netlist
# The copy is written again on every run, because the netlist may change
# between runs without being newer than the last copy.
.PHONY: equiv-netlist
equiv-netlist:

$(EQUIV_COPY): equiv-netlist
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv: no layout in $(RESULTS_DIR), set EQUIV_NETLIST"; exit 1; }
	@test -f "$(EQUIV_NETLIST)" || { echo "equiv: $(EQUIV_NETLIST) not found"; exit 1; }
	@echo "equiv: checking $(EQUIV_NETLIST) against the RTL"
	mkdir -p $(@D)
	case "$(EQUIV_NETLIST)" in \
	*.odb) EQUIV_DATABASE=$(abspath $(EQUIV_NETLIST)) EQUIV_VERILOG=$@.full \
		$(OPENROAD_EXE) -exit -no_splash -no_init $(PROJECT_DIR)/tools/equiv.tcl ;; \
	*) sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $(EQUIV_NETLIST) > $@.full ;; \
	esac
	sed -e '/^ *$(EQUIV_SCAN_OUT),$$/d' -e 's/^ *output \(\[[0-9:]*\] \)\?$(EQUIV_SCAN_OUT);/ wire \1$(EQUIV_SCAN_OUT);/' \
		$@.full > $@
	@! grep -q '^ *output.* $(EQUIV_SCAN_OUT);' $@ || { echo "equiv: $(EQUIV_SCAN_OUT) is still a port of $@"; exit 1; }
	rm -f $@.full

# Run the proof
# Only exit 0 passes. A proof left open at the budget ends as 2.
EQUIV_CHECK = cd $$(realpath $(EQUIV_DIR)) && mkdir -p out && rm -f out/* && \
	eqcheck --config job.yml 2>&1 | tee out/run.log; \
	status=$${PIPESTATUS[0]}; \
	echo "equiv: eqcheck exit $$status"; \
	exit $$status
