# ECO 1: THE PAIR AND THE OWN CHECKS
# Release 1.0's check targets read $(BUILD), whose stage rules would run the flow again in any folder they are
# pointed at. Here they are called with the ECO's files as make variables where they take them, and the scripts
# are called directly where they don't. Nothing here builds the ECO's layout, views or patched RTL, or touches
# release 1.0's build. A missing file of the ECO, or one older than its final layout, stops the check.
ECO1_PAIR = $(ECO1)/graupel_pair
ECO1_CHECKS = build/eco1-checks
ECO1_PTE_CHECKS = $(ECO1_CHECKS)/graupel_pte
ECO1_PAIR_CHECKS = $(ECO1_CHECKS)/graupel_pair
ECO1_FINAL = $(ECO1_PTE)/6_final.odb

eco1_present = for file in $(1); do \
	test -f $$file || { echo "FAILED: no $$file"; exit 1; }; done
eco1_current = $(call eco1_present,$(1)); for file in $(1); do \
	test ! $$file -ot $(ECO1_FINAL) || { echo "FAILED: $$file is older than $(ECO1_FINAL)"; exit 1; }; done

# THE PAIR ON THE ECO'S BLOCK
# Built by release 1.0's rules from the ECO's views and GDS. Make takes the ECO's files as they stand (-o),
# because their own rules lead back to the ECO and release 1.0's stages. That also hides their changes from
# make, so the pair starts again from synthesis whenever the views or the GDS differ from its last build.
ECO1_PAIR_READS = $(ECO1_PTE)/views/graupel_pte.lef $(foreach c,$(VIEW_CORNERS),$(ECO1_PTE)/views/graupel_pte_$(c).lib) \
	$(ECO1_PTE)/6_final.gds
ECO1_BLOCK = $(ECO1_FINAL) $(ECO1_PTE)/6_final.def $(ECO1_PTE)/6_final.v \
	$(foreach c,$(VIEW_CORNERS),$(ECO1_PTE)/parasitics/$(c).spef) $(ECO1_PAIR_READS)
ECO1_AS_IS = $(ECO1_BLOCK) $(ECO1_PTE)/1_synth.v $(ECO1_PTE)/parasitics/nominal.spef \
	$(foreach c,$(VIEW_CORNERS),$(ECO1_PTE)/views/graupel_pte_$(c).spef) \
	$(addprefix $(ECO1_PTE)/views/sdc/,graupel_pte.func.sdc graupel_pte.shift.sdc)
ECO1_PAIR_SPEFS = $(foreach c,$(VIEW_CORNERS),$(ECO1_PAIR)/parasitics/$(c).spef)
eco1_pair_make = $(MAKE) --no-print-directory PTE_BUILD=$(ECO1_PTE) PAIR_BUILD=$(ECO1_PAIR) $(addprefix -o ,$(ECO1_AS_IS))

.PHONY: eco1-pair eco1-pair-final-bad eco1-pair-tm2 eco1-pair-tm2-bad eco1-pair-flat eco1-pair-flat-bad
eco1-pair:
	@$(call eco1_current,$(ECO1_BLOCK))
	@mkdir -p $(ECO1_PAIR)
	@sha256sum $(ECO1_PAIR_READS) > $(ECO1_PAIR)/block.sum.new
	@if cmp -s $(ECO1_PAIR)/block.sum.new $(ECO1_PAIR)/block.sum; then rm $(ECO1_PAIR)/block.sum.new; \
		else echo "the ECO's block changed, the pair starts from synthesis"; rm -f $(ECO1_PAIR)/1_synth.v; \
		mv $(ECO1_PAIR)/block.sum.new $(ECO1_PAIR)/block.sum; fi
	$(eco1_pair_make) pair-final pair-gds $(ECO1_PAIR_SPEFS)

eco1-pair-final-bad eco1-pair-tm2 eco1-pair-flat: eco1-%: eco1-pair
	$(eco1_pair_make) $*

eco1-pair-tm2-bad eco1-pair-flat-bad: eco1-%:
	$(eco1_pair_make) $*

# CLOCK INSERTION
# The ECO places its new cells off the clock tree, so the window and skew must hold as released.
.PHONY: eco1-clock-insertion eco1-clock-insertion-bad
eco1_insertion = RESULTS_DIR=$(ECO1_PTE_CHECKS) REPORTS_DIR=$(ECO1_PTE_CHECKS) CLOCK_DB=$(ECO1_FINAL) \
	CLOCK_REPORT=$(ECO1_PTE_CHECKS)/$(1).txt CLOCK_CASE=$(2) $(PNR) scripts/clock_insertion.tcl
eco1-clock-insertion:
	@$(call eco1_present,$(ECO1_FINAL))
	@mkdir -p $(ECO1_PTE_CHECKS)
	$(call eco1_insertion,clock_insertion,) 2>&1 | tee $(ECO1_PTE_CHECKS)/clock_insertion.log

eco1-clock-insertion-bad:
	@$(call eco1_present,$(ECO1_FINAL))
	@mkdir -p $(ECO1_PTE_CHECKS)
	status=0; $(call eco1_insertion,clock_insertion_bad,tests/cases/clock_late_register.tcl) \
		> $(ECO1_PTE_CHECKS)/clock_insertion_bad.log 2>&1 || status=$$?; \
	cat $(ECO1_PTE_CHECKS)/clock_insertion_bad.txt; \
	test $$status -ne 0 && grep -q '^FAILED: skew' $(ECO1_PTE_CHECKS)/clock_insertion_bad.txt

# CLOCK SLEW
# Release 1.0's runs with each level's layout, parasitics and reports moved to the ECO's. The variables below
# hold for these two targets alone.
.PHONY: eco1-clock-slew eco1-clock-slew-bad
eco1-clock-slew eco1-clock-slew-bad: PTE_BUILD = $(ECO1_PTE)
eco1-clock-slew eco1-clock-slew-bad: PAIR_BUILD = $(ECO1_PAIR)
eco1-clock-slew eco1-clock-slew-bad: SLEW_LAYOUT_graupel_pte = $(ECO1_PTE)/6_final
eco1-clock-slew eco1-clock-slew-bad: SLEW_PARASITICS_graupel_pte = $(ECO1_PTE)/parasitics
eco1-clock-slew eco1-clock-slew-bad: SLEW_STEM_graupel_pte = $(ECO1_PTE_CHECKS)/clock_slew
eco1-clock-slew eco1-clock-slew-bad: SLEW_STEM_graupel_pair = $(ECO1_PAIR_CHECKS)/clock_slew
eco1-clock-slew eco1-clock-slew-bad: SLEW_LOGS_graupel_pte = $(ECO1_PTE_CHECKS)
eco1-clock-slew eco1-clock-slew-bad: SLEW_LOGS_graupel_pair = $(ECO1_PAIR_CHECKS)

eco1-clock-slew: eco1-pair
	@mkdir -p $(ECO1_PTE_CHECKS) $(ECO1_PAIR_CHECKS)
	status=0; for mode in $(SLEW_MODES); do \
		$(call slew_run,graupel_pte,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pte,$$mode) || status=1; \
		$(call slew_run,graupel_pair,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pair,$$mode) || status=1; \
	done; \
	test $$status -eq 0

eco1-clock-slew-bad: eco1-pair $(SLEW_CASE)
	@mkdir -p $(ECO1_PTE_CHECKS) $(ECO1_PAIR_CHECKS)
	graupel_pte=0; $(call slew_run,graupel_pte,func,bad,$(SLEW_CASE)) || graupel_pte=$$?; \
	graupel_pair=0; $(call slew_run,graupel_pair,func,bad,$(SLEW_CASE)) || graupel_pair=$$?; \
	grep -h '^case:' $(ECO1_PTE_CHECKS)/clock_slew_bad.log $(ECO1_PAIR_CHECKS)/clock_slew_bad.log; \
	cat $(call slew_report,graupel_pte,bad) $(call slew_report,graupel_pair,bad); \
	$(call slew_failed,graupel_pte) && $(call slew_failed,graupel_pair)

# GATED FLOPS AND SCAN SHIFT
# The gated share on the patched netlist, and the shift through the chains of the ECO's final netlist.
.PHONY: eco1-gated-flops eco1-gated-flops-bad eco1-scan-sim eco1-scan-sim-bad
eco1-gated-flops:
	@$(call eco1_present,$(ECO1_PTE)/1_synth.v)
	$(MAKE) --no-print-directory gated-flops GATED_NETLIST=$(ECO1_PTE)/1_synth.v CHECKS_DIR=$(ECO1_PTE_CHECKS) \
		-o $(ECO1_PTE)/1_synth.v

eco1-gated-flops-bad:
	$(MAKE) --no-print-directory gated-flops-bad CHECKS_DIR=$(ECO1_PTE_CHECKS)

eco1-scan-sim eco1-scan-sim-bad: eco1-%:
	@$(call eco1_current,$(ECO1_PTE)/6_final.v)
	$(MAKE) --no-print-directory $* SCAN_NETLIST=$(ECO1_PTE)/6_final.v CHECKS_DIR=$(ECO1_PTE_CHECKS) \
		-o $(ECO1_PTE)/6_final.v

# FOUR-STATE RESET RUN
# Both levels on the patched RTL, which the run's file list must name.
.PHONY: eco1-fourstate eco1-fourstate-bad
eco1_fourstate = FOURSTATE_DESIGN=designs/$(1)_eco1.json FOURSTATE_FOLDER=$(ECO1_CHECKS)/fourstate/$(1) \
	FOURSTATE_SIM='$(FOURSTATE_SIM)' tclsh tests/fourstate/run.tcl $(1)
eco1_fourstate_patched = grep -q '/$(ECO1_SRC)/rtl/graupel_pte.sv$$' $(ECO1_CHECKS)/fourstate/$(1)/files.f \
	|| { echo "FAILED: $(1) was not simulated from $(ECO1_SRC)"; exit 1; }
eco1-fourstate:
	@$(call eco1_present,$(ECO1_SRC)/applied)
	@mkdir -p $(ECO1_CHECKS)
	for level in graupel_pte graupel_pair; do \
		$(call eco1_fourstate,$${level}) || exit 1; \
		$(call eco1_fourstate_patched,$${level}); \
	done 2>&1 | tee $(ECO1_CHECKS)/fourstate.log

eco1-fourstate-bad:
	@$(call eco1_present,$(ECO1_SRC)/applied)
	@mkdir -p $(ECO1_CHECKS)
	status=0; $(call eco1_fourstate,graupel_pte) +inject=chi_valid > $(ECO1_CHECKS)/fourstate_bad.log 2>&1 \
		|| status=$$?; \
	tail -n 5 $(ECO1_CHECKS)/fourstate_bad.log; \
	$(call eco1_fourstate_patched,graupel_pte); \
	test $$status -ne 0 && grep -q 'FOURSTATE FAIL' $(ECO1_CHECKS)/fourstate_bad.log

# FLOORPLAN AND SCAN TARGETS
# On the ECO's final layout, with the ECO's own scripts among the flow's. Only the targets that a routed layout
# can show are held here. Utilization is a target of the first placement, and the final layout counts its
# filler cells as placed. The chain trace passes buffers and inverters alone, while the routed layout has hold
# delay cells on the scan paths, so the chains are held by the scan shift run instead. The bad case holds the
# same reading to the released bad floorplan.
ECO1_FLOORPLAN_ROUTED = aspect halo macros channel scan_flops synchronizers layer_ranges layers
eco1_floorplan = FLOORPLAN_DEF=$(1) FLOORPLAN_SETTINGS=$(2) FLOORPLAN_FLOW='$(3)' $(FLOORPLAN_CHECK) > $(4) 2>&1 || true; \
	grep -E '^(PASS|FAIL) |^floorplan:' $(4); \
	grep -q '^floorplan: ' $(4) \
		&& test -z "$$(for name in $(ECO1_FLOORPLAN_ROUTED); do grep -q "^PASS $$name " $(4) || echo $$name; done)"
ECO1_FLOORPLAN_LOG = $(ECO1_PTE_CHECKS)/floorplan_check.log
ECO1_FLOORPLAN_BAD_LOG = $(ECO1_PTE_CHECKS)/floorplan_bad.log
FLOORPLAN_BAD_DEF = tests/cases/floorplan_bad.def
FLOORPLAN_BAD_SETTINGS = tests/cases/floorplan_bad_settings.tcl
FLOORPLAN_BAD_FLOW = tests/cases/floorplan_bad_flow.tcl

.PHONY: eco1-floorplan-check eco1-floorplan-bad
eco1-floorplan-check:
	@$(call eco1_current,$(ECO1_PTE)/6_final.def)
	@mkdir -p $(ECO1_PTE_CHECKS)
	$(call eco1_floorplan,$(ECO1_PTE)/6_final.def,flow/settings.tcl,flow/*.tcl eco/eco1/*.tcl,$(ECO1_FLOORPLAN_LOG))
	@echo "floorplan of the routed ECO layout: passed $(ECO1_FLOORPLAN_ROUTED)"

eco1-floorplan-bad:
	@mkdir -p $(ECO1_PTE_CHECKS)
	! { $(call eco1_floorplan,$(FLOORPLAN_BAD_DEF),$(FLOORPLAN_BAD_SETTINGS),$(FLOORPLAN_BAD_FLOW),$(ECO1_FLOORPLAN_BAD_LOG)); }
	for name in $(filter $(FLOORPLAN_BAD),$(ECO1_FLOORPLAN_ROUTED)); do \
		grep -q "^FAIL $$name " $(ECO1_FLOORPLAN_BAD_LOG) || { echo "no failure of $$name"; exit 1; }; \
	done

# STATIC DROP SPLIT
# From the sign-off runs of both ECO configurations.
.PHONY: eco1-ir-split eco1-ir-split-bad
eco1-ir-split:
	$(call ir_split,$(SIGNOFF_OUT),_eco1/report.json)

eco1-ir-split-bad:
	$(MAKE) --no-print-directory ir-split-bad RELEASE_DIR=$(ECO1_CHECKS)

# ALL OF THE ABOVE
# Each step runs with its own log, and the run fails if any step fails.
ECO1_CHECK_STEPS = pair pair-final-bad pair-tm2 pair-tm2-bad pair-flat pair-flat-bad \
	clock-insertion clock-insertion-bad clock-slew clock-slew-bad gated-flops gated-flops-bad \
	scan-sim scan-sim-bad fourstate fourstate-bad floorplan-check floorplan-bad ir-split ir-split-bad

.PHONY: eco1-checks
eco1-checks:
	@mkdir -p $(ECO1_CHECKS)/logs
	@failed=0; for step in $(ECO1_CHECK_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory eco1-$$step > $(ECO1_CHECKS)/logs/$$step.log 2>&1; then \
			echo "PASS eco1-$$step in $$(($$(date +%s) - start)) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL eco1-$$step in $$(($$(date +%s) - start)) s, from $(ECO1_CHECKS)/logs/$$step.log:"; \
			tail -n 20 $(ECO1_CHECKS)/logs/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "eco1-checks: $(words $(ECO1_CHECK_STEPS)) steps, $$failed failed"; \
	test $$failed -eq 0
