# Points of a functional ECO

# eqcheck compares the release's synthesized netlist with the patched one,
# register by register, and eco_points.py lists the points of its diagnosis.
# The libraries are those of the equivalence check (equiv.mk). eqcheck refuses
# paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/.
ECO_DIFF_THREADS ?= 4
ECO_DIFF_BUDGET_S ?= 1200

# $(call eco_diff,RELEASE_NETLIST,PATCHED_NETLIST,WORK_DIR,POINTS)
eco_diff = rm -rf $(3) && mkdir -p $(3)/in $(3)/out && \
	cp $(1) $(3)/in/release.v && cp $(2) $(3)/in/patched.v && \
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
		-e "s|@THREADS@|$(ECO_DIFF_THREADS)|" -e "s|@BUDGET@|$(ECO_DIFF_BUDGET_S)|" \
		$(PROJECT_DIR)/tools/eco_diff.yml > $(3)/job.yml && \
	cd $$(realpath $(3)) && \
	{ eqcheck --config job.yml > out/run.log 2>&1; status=$$?; tail -n 12 out/run.log; \
	python3 $(PROJECT_DIR)/tools/eco_points.py out/report.json $$status $(abspath $(4)); }
