# CLOCK SLEW
# The slew at every pin of both clock networks of each level, on its routed layout in both modes at the slow,
# typical and fast corners, against the clock-path limit that its constraints set. Each level is timed over its
# corner parasitics, extracted as sign-off extracts it.
SLEW_MODES = func shift
SLEW_LAYOUT_graupel_pte = $(BUILD)/6_final
SLEW_LAYOUT_graupel_pair = $(PAIR_BUILD)/5_final
SLEW_STEM_graupel_pte = $(REPORTS)/clock_slew
SLEW_STEM_graupel_pair = $(PAIR_REPORTS)/clock_slew
SLEW_PARASITICS_graupel_pte = $(BUILD)/parasitics
SLEW_PARASITICS_graupel_pair = $(PAIR_BUILD)/parasitics
SLEW_LOGS_graupel_pte = $(LOGS)
SLEW_LOGS_graupel_pair = $(PAIR_LOGS)
SLEW_LEFS_graupel_pte = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
SLEW_LEFS_graupel_pair = $(TECH_LEF) $(SC_LEF) $(PAIR_LEF)
SLEW_LIBS_graupel_pte = view_libs
SLEW_LIBS_graupel_pair = pair_libs

# graupel_pair's own nets, extracted and scaled to each corner as graupel_pte's are
$(PAIR_BUILD)/parasitics/nominal.spef: $(PAIR_BUILD)/5_final.checked flow/extract.tcl
	@mkdir -p $(@D) $(PAIR_LOGS)
	EXTRACT_DEF=$(PAIR_BUILD)/5_final.def EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(PAIR_LEF)" EXTRACT_SPEF=$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $(PAIR_LOGS)/5_extract.log 2>&1 \
		|| { tail -20 $(PAIR_LOGS)/5_extract.log; false; }
SLEW_PAIR_SPEFS = $(foreach corner,slow typ fast,$(PAIR_BUILD)/parasitics/$(corner).spef)
$(SLEW_PAIR_SPEFS): $(PAIR_BUILD)/parasitics/%.spef: $(PAIR_BUILD)/parasitics/nominal.spef scripts/spef_corner.py
	python3 scripts/spef_corner.py $< $@ --factor $(SPEF_FACTOR_$*)

# slew_run LEVEL MODE NAME CASE, with its report in slew_report LEVEL NAME
slew_report = $(SLEW_STEM_$(1))_$(2).txt
slew_run = rm -f $(call slew_report,$(1),$(3)); \
	SLEW_DB=$(SLEW_LAYOUT_$(1)).odb SLEW_LEFS="$(SLEW_LEFS_$(1))" \
	SLEW_SPEF_SLOW=$(SLEW_PARASITICS_$(1))/slow.spef SLEW_SPEF_TYP=$(SLEW_PARASITICS_$(1))/typ.spef \
	SLEW_SPEF_FAST=$(SLEW_PARASITICS_$(1))/fast.spef SLEW_LIBS_SLOW="$(call $(SLEW_LIBS_$(1)),slow)" \
	SLEW_LIBS_TYP="$(call $(SLEW_LIBS_$(1)),typ)" SLEW_LIBS_FAST="$(call $(SLEW_LIBS_$(1)),fast)" \
	SLEW_SDC=constraints/$(1).$(2).sdc SLEW_MODE=$(2) SLEW_REPORT=$(call slew_report,$(1),$(3)) SLEW_CASE=$(4) \
	$(PNR) scripts/clock_slew.tcl > $(SLEW_LOGS_$(1))/clock_slew_$(3).log 2>&1

SLEW_INPUTS = $(SLEW_LAYOUT_graupel_pte).odb $(PAIR_BUILD)/5_final.checked scripts/clock_slew.tcl \
	$(foreach corner,slow typ fast,$(BUILD)/parasitics/$(corner).spef) $(SLEW_PAIR_SPEFS)

.PHONY: clock-slew clock-slew-bad
clock-slew: $(SLEW_INPUTS)
	@mkdir -p $(LOGS) $(PAIR_LOGS) $(REPORTS) $(PAIR_REPORTS)
	status=0; for mode in $(SLEW_MODES); do \
		$(call slew_run,graupel_pte,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pte,$$mode) || status=1; \
		$(call slew_run,graupel_pair,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pair,$$mode) || status=1; \
	done; \
	test $$status -eq 0

# Each level must fail in functional mode, at the slow corner, on its layout with one clock buffer made weak.
SLEW_CASE = tests/cases/clock_weak_buffer.tcl
slew_failed = test $$$(1) -ne 0 \
	&& grep -q '^FAILED: $(1) func slow clk_core: [0-9]* pins over ' $(call slew_report,$(1),bad) \
	&& ! grep -q 'no slew\|no clock-path\|reaches no\|parasitics' $(call slew_report,$(1),bad)
clock-slew-bad: $(SLEW_INPUTS) $(SLEW_CASE)
	@mkdir -p $(LOGS) $(PAIR_LOGS) $(REPORTS) $(PAIR_REPORTS)
	graupel_pte=0; $(call slew_run,graupel_pte,func,bad,$(SLEW_CASE)) || graupel_pte=$$?; \
	graupel_pair=0; $(call slew_run,graupel_pair,func,bad,$(SLEW_CASE)) || graupel_pair=$$?; \
	grep -h '^case:' $(LOGS)/clock_slew_bad.log $(PAIR_LOGS)/clock_slew_bad.log; \
	cat $(call slew_report,graupel_pte,bad) $(call slew_report,graupel_pair,bad); \
	$(call slew_failed,graupel_pte) && $(call slew_failed,graupel_pair)
