# GROUNDED-FILL TIMING
# Each final layout timed as sign-off times it, first as built and then with every fill shape as a VSS wire.
# Grounded fill must leave setup at slow at least +0.10 ns in the functional mode and non-negative in shift, and
# hold at fast at least 0.05 ns in both modes. The databases are taken as they stand, since their own rules
# would run the flow or an ECO again.
FILL_BOUND = build/r4/fill-bound
FILL_BOUND_DB_pte = $(BUILD)/6_final.odb
FILL_BOUND_DB_bad = $(FILL_BOUND_DB_pte)
FILL_BOUND_CASE = tests/cases/fill_hold_buffer.tcl

fill_bound_run = RESULTS_DIR=$(FILL_BOUND)/$(1) REPORTS_DIR=$(FILL_BOUND)/$(1) FILL_DB=$(FILL_BOUND_DB_$(1)) \
	FILL_CASE=$(2) $(PNR) scripts/fill_bound.tcl
fill_bound_start = test -f $(FILL_BOUND_DB_$(1)) || { echo "FAILED: no $(FILL_BOUND_DB_$(1))"; exit 1; }; \
	mkdir -p $(FILL_BOUND)/$(1); rm -f $(FILL_BOUND)/$(1)/fill_bound.txt

.PHONY: fill-bound-pte fill-bound-bad
fill-bound-pte: fill-bound-%:
	@$(call fill_bound_start,$*)
	$(call fill_bound_run,$*,) 2>&1 | tee $(FILL_BOUND)/$*/fill_bound.log

# The case swaps a delay cell on the worst hold paths at fast for a buffer of its footprint. Hold alone must
# fail, at fast in the functional mode.
fill-bound-bad:
	@$(call fill_bound_start,bad)
	status=0; $(call fill_bound_run,bad,$(FILL_BOUND_CASE)) > $(FILL_BOUND)/bad/fill_bound.log 2>&1 || status=$$?; \
	grep '^case:' $(FILL_BOUND)/bad/fill_bound.log; \
	cat $(FILL_BOUND)/bad/fill_bound.txt; \
	test $$status -ne 0 && grep -q '^FAIL hold func_fast ' $(FILL_BOUND)/bad/fill_bound.txt \
		&& ! grep -q '^FAIL setup ' $(FILL_BOUND)/bad/fill_bound.txt
