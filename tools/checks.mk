# EQUIVALENCE
# Proves EQ_NETLIST, a netlist of TOP without its scan outputs, equal to the RTL. The checker refuses inputs
# in its working folder and paths through a link, so it runs in the real EQ_DIR with its inputs in in/.
EQ_DIR ?= $(BUILD)/equivalence
EQ_NETLIST ?=
EQ_JOB = tools/equivalence_job.yaml
EQ_REF = gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(LIB_SLOW)) --remove-port scan_out \
	--threads $(THREADS)
EQ_RUN = eqcheck --config job.yaml

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(EQ_JOB) $(RTL_FILES)
	test -n "$(EQ_NETLIST)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	$(EQ_REF) --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/out/ref.log 2>&1 \
		|| { cat $(EQ_DIR)/out/ref.log; false; }
	@echo "reference findings other than names:"
	@grep -v -E '^(wire|module|file|memory|box) ' $(EQ_DIR)/in/findings.txt || true
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(foreach l,$(LIB_SLOW),'$(l)',)|" -e 's|,]|]|' \
		-e 's|@THREADS@|$(THREADS)|' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)); status=0; $(EQ_RUN) > out/run.log 2>&1 || status=$$?; \
		grep -E 'Verdict|diagnosis' out/run.log || true; \
		test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' out/run.log

# TOOLS ON PATH
.PHONY: tools-present
tools-present:
	@missing=0; for tool in gatesyn laypnr poppy eqcheck; do \
		if command -v $$tool > /dev/null; then echo "$$tool: $$(command -v $$tool)"; \
		else echo "$$tool is not on PATH; it is installed with the machine, not by this project"; missing=1; fi; \
	done; test $$missing -eq 0

# EQUIVALENCE OF ONE UNIT TO AN EARLIER RTL
# tools/equivalence_unit.tcl UNIT FOLDER NEW_LIST OLD_LIST synthesizes the unit from the files in NEW_LIST and
# proves that netlist equal to the same unit of OLD_LIST, with any macro compared at its pins. The libraries
# include the 512-word macros, which only an earlier RTL uses.
EQ_UNIT_RUN = tclsh tools/equivalence_unit.tcl
EQ_UNIT_LIBS = $(LIB_SLOW) $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(call view,lib/$(m)_slow_1p08V_125C.lib))
export EQ_UNIT_LIBS
