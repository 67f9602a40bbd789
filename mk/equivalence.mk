# EQUIVALENCE TO RELEASE 1.3
# Release 2.0's synthesized netlist proved equal to release 1.3's RTL (ECO 1's and ECO 3's patches on release
# 1.0's RTL, from release 1.3's tree). The bad run synthesizes this RTL with CLIPPED cleared first, where a clip
# meets a clearing write, and the proof must find the difference.
R13_RTL = $(patsubst rtl/%,$(R13)/build/eco3/src/rtl/%,$(RTL_FILES))
CLEAR_FIRST = build/r2/clear-first
CLEAR_FIRST_PATCH = tests/cases/clipped_clear_first.patch

.PHONY: equivalence-r13 equivalence-r13-bad
equivalence-r13: $(BUILD)/1_synth.v
	$(MAKE) --no-print-directory eco3-source
	$(MAKE) --no-print-directory equivalence-old EQ_OLD_RTL="$(R13_RTL)" EQ_OLD_DIR=$(BUILD)/equivalence-r13

$(CLEAR_FIRST)/src/applied: $(RTL_FILES) $(CLEAR_FIRST_PATCH)
	rm -rf $(CLEAR_FIRST)/src
	mkdir -p $(CLEAR_FIRST)/src
	cp -r rtl $(CLEAR_FIRST)/src/
	patch -d $(CLEAR_FIRST)/src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(CLEAR_FIRST_PATCH)
	touch $@

equivalence-r13-bad: $(CLEAR_FIRST)/src/applied
	$(MAKE) --no-print-directory eco3-source
	$(MAKE) --no-print-directory synth BUILD=$(CLEAR_FIRST) RTL_FILES="$(addprefix $(CLEAR_FIRST)/src/,$(RTL_FILES))"
	status=0; $(MAKE) --no-print-directory equivalence-old EQ_OLD_RTL="$(R13_RTL)" EQ_OLD_DIR=$(CLEAR_FIRST)/equivalence \
		EQ_OLD_NETLIST=$(CLEAR_FIRST)/1_synth.v > $(CLEAR_FIRST)/equivalence.log 2>&1 || status=$$?; \
	grep -E 'Verdict|diagnosis' $(CLEAR_FIRST)/equivalence.log || true; \
	test $$status -ne 0 && $(EQ_REFUTED) $(CLEAR_FIRST)/equivalence/out/run.log

# EQUIVALENCE TO AN EARLIER COMMIT OF THIS RTL
# A power change that leaves every register's function alone is proved against the RTL before it, taken from
# the history (EQ_STEP_FROM, a commit), with the macro pins of EQ_OLD_CUT left out. The changes before it are
# held to release 1.3 by equivalence-r13 or, where they move reads, by the side-by-side run.
EQ_STEP_FROM ?=
EQ_STEP = build/r2/step-$(EQ_STEP_FROM)

.PHONY: equivalence-step
equivalence-step: $(BUILD)/1_synth.v
	test -n "$(EQ_STEP_FROM)"
	git cat-file -e $(EQ_STEP_FROM)^{commit}
	rm -rf $(EQ_STEP)/src
	mkdir -p $(EQ_STEP)/src
	git archive $(EQ_STEP_FROM) rtl | tar -x -C $(EQ_STEP)/src
	$(MAKE) --no-print-directory equivalence-old EQ_OLD_RTL="$(addprefix $(EQ_STEP)/src/,$(RTL_FILES))" \
		EQ_OLD_DIR=$(EQ_STEP)/equivalence
