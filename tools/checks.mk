# EQUIVALENCE
# Proves EQ_NETLIST, a netlist of TOP without its scan outputs, equal to the RTL. The checker refuses inputs
# in its working folder and paths through a link, so it runs in the real EQ_DIR with its inputs in in/.
EQ_DIR ?= $(BUILD)/equivalence
EQ_NETLIST ?=
EQ_JOB = tools/equivalence_job.yaml
EQ_REF = gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(LIB_SLOW)) --remove-port scan_out \
	--threads $(THREADS)
EQ_RUN = eqcheck --config job.yaml
# True when a run's log (the argument) ends with a proof that the designs differ, not with no answer
EQ_REFUTED = grep -q 'Verdict: NOT-EQUIVALENT'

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

# EQUIVALENCE TO AN EARLIER RTL
# Proves EQ_OLD_NETLIST, synthesized from this RTL, equal to an earlier version of the RTL (EQ_OLD_RTL). The
# checker reads only cell netlists as the second design, so the synthesized netlist stands for the new RTL;
# the sign-off proof then holds that netlist to the new RTL. The scan outputs, tied low in both, stay.
EQ_OLD_DIR ?= $(BUILD)/equivalence-old
EQ_OLD_RTL ?=
EQ_OLD_NETLIST ?= $(BUILD)/1_synth.v
# Macro pins left out of the comparison in both designs, for a change that moves only the macros' enables
EQ_OLD_CUT ?=
EQ_OLD_REF = gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(LIB_SLOW)) --threads $(THREADS)

.PHONY: equivalence-old
equivalence-old: $(EQ_JOB) $(EQ_OLD_NETLIST)
	test -n "$(EQ_OLD_RTL)"
	rm -rf $(EQ_OLD_DIR)
	mkdir -p $(EQ_OLD_DIR)/in $(EQ_OLD_DIR)/out
	$(EQ_OLD_REF) --findings $(EQ_OLD_DIR)/in/findings.txt -o $(EQ_OLD_DIR)/in/ref.v $(EQ_OLD_RTL) \
		> $(EQ_OLD_DIR)/out/ref.log 2>&1 || { cat $(EQ_OLD_DIR)/out/ref.log; false; }
	cp $(EQ_OLD_NETLIST) $(EQ_OLD_DIR)/in/net.v
	for pin in $(EQ_OLD_CUT); do sed -i "s/\.$$pin([^)]*)/.$$pin()/" $(EQ_OLD_DIR)/in/ref.v $(EQ_OLD_DIR)/in/net.v; done
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(foreach l,$(LIB_SLOW),'$(l)',)|" -e 's|,]|]|' \
		-e 's|@THREADS@|$(THREADS)|' $(EQ_JOB) > $(EQ_OLD_DIR)/job.yaml
	cd $$(realpath $(EQ_OLD_DIR)); status=0; $(EQ_RUN) > out/run.log 2>&1 || status=$$?; \
		grep -E 'Verdict|diagnosis' out/run.log || true; \
		test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' out/run.log
