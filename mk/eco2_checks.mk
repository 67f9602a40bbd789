# ECO 2: THE PAIR AND THE OWN CHECKS
# Called as ECO 1's are, with the ECO's files as make variables where the release 1.0 targets take them and
# the scripts called directly where they don't. Nothing here builds the ECO's layout, views or patched RTL,
# or touches an earlier release's build. A missing file of the ECO, or one older than its final layout, stops
# the check. Every script finds the spare cells by their connections.
ECO2 ?= build/eco2
ECO2_PTE ?= $(ECO2)/graupel_pte
ECO2_HANDOFF ?= $(ECO2)/handoff
ECO2_PAIR ?= $(ECO2)/graupel_pair
ECO2_CHECKS = build/eco2-checks
ECO2_PTE_CHECKS = $(ECO2_CHECKS)/graupel_pte
ECO2_PAIR_CHECKS = $(ECO2_CHECKS)/graupel_pair
ECO2_FINAL = $(ECO2_PTE)/6_final.odb

eco2_present = for file in $(1); do \
	test -f $$file || { echo "FAILED: no $$file"; exit 1; }; done
eco2_current = $(call eco2_present,$(1)); for file in $(1); do \
	test ! $$file -ot $(ECO2_FINAL) || { echo "FAILED: $$file is older than $(ECO2_FINAL)"; exit 1; }; done

# THE PAIR ON THE ECO'S BLOCK
# Built by release 1.0's rules from the ECO's views and GDS, taken as they stand (-o), and started again from
# synthesis whenever they differ from the pair's last build.
ECO2_PAIR_READS = $(ECO2_PTE)/views/graupel_pte.lef $(foreach c,$(VIEW_CORNERS),$(ECO2_PTE)/views/graupel_pte_$(c).lib) \
	$(ECO2_PTE)/6_final.gds
ECO2_BLOCK = $(ECO2_FINAL) $(ECO2_PTE)/6_final.def $(ECO2_PTE)/6_final.v \
	$(foreach c,$(VIEW_CORNERS),$(ECO2_PTE)/parasitics/$(c).spef) $(ECO2_PAIR_READS)
ECO2_AS_IS = $(ECO2_BLOCK) $(ECO2_PTE)/parasitics/nominal.spef \
	$(foreach c,$(VIEW_CORNERS),$(ECO2_PTE)/views/graupel_pte_$(c).spef) \
	$(addprefix $(ECO2_PTE)/views/sdc/,graupel_pte.func.sdc graupel_pte.shift.sdc)
ECO2_PAIR_SPEFS = $(foreach c,$(VIEW_CORNERS),$(ECO2_PAIR)/parasitics/$(c).spef)
eco2_pair_make = $(MAKE) --no-print-directory PTE_BUILD=$(ECO2_PTE) PAIR_BUILD=$(ECO2_PAIR) $(addprefix -o ,$(ECO2_AS_IS))

.PHONY: eco2-pair eco2-pair-final-bad eco2-pair-tm2 eco2-pair-tm2-bad eco2-pair-flat eco2-pair-flat-bad
eco2-pair:
	@$(call eco2_current,$(ECO2_BLOCK))
	@mkdir -p $(ECO2_PAIR)
	@sha256sum $(ECO2_PAIR_READS) > $(ECO2_PAIR)/block.sum.new
	@if cmp -s $(ECO2_PAIR)/block.sum.new $(ECO2_PAIR)/block.sum; then rm $(ECO2_PAIR)/block.sum.new; \
		else echo "the ECO's block changed, the pair starts from synthesis"; rm -f $(ECO2_PAIR)/1_synth.v; \
		mv $(ECO2_PAIR)/block.sum.new $(ECO2_PAIR)/block.sum; fi
	$(eco2_pair_make) pair-final pair-gds $(ECO2_PAIR_SPEFS)

eco2-pair-final-bad eco2-pair-tm2 eco2-pair-flat: eco2-%: eco2-pair
	$(eco2_pair_make) $*

eco2-pair-tm2-bad eco2-pair-flat-bad: eco2-%:
	$(eco2_pair_make) $*

# CLOCK INSERTION
# The spare flops are sinks of clk_core, so the window and skew hold with them, and the report counts them.
.PHONY: eco2-clock-insertion eco2-clock-insertion-bad
eco2_insertion = RESULTS_DIR=$(ECO2_PTE_CHECKS) REPORTS_DIR=$(ECO2_PTE_CHECKS) CLOCK_DB=$(ECO2_FINAL) \
	CLOCK_REPORT=$(ECO2_PTE_CHECKS)/$(1).txt CLOCK_CASE=$(2) $(PNR) scripts/clock_insertion.tcl
eco2-clock-insertion:
	@$(call eco2_present,$(ECO2_FINAL))
	@mkdir -p $(ECO2_PTE_CHECKS)
	$(call eco2_insertion,clock_insertion,) 2>&1 | tee $(ECO2_PTE_CHECKS)/clock_insertion.log

eco2-clock-insertion-bad:
	@$(call eco2_present,$(ECO2_FINAL))
	@mkdir -p $(ECO2_PTE_CHECKS)
	status=0; $(call eco2_insertion,clock_insertion_bad,tests/cases/clock_late_register.tcl) \
		> $(ECO2_PTE_CHECKS)/clock_insertion_bad.log 2>&1 || status=$$?; \
	cat $(ECO2_PTE_CHECKS)/clock_insertion_bad.txt; \
	test $$status -ne 0 && grep -q '^FAILED: skew' $(ECO2_PTE_CHECKS)/clock_insertion_bad.txt

# CLOCK SLEW
# Release 1.0's runs with each level's layout, parasitics and reports moved to the ECO's. The variables below
# hold for these two targets alone.
.PHONY: eco2-clock-slew eco2-clock-slew-bad
eco2-clock-slew eco2-clock-slew-bad: PTE_BUILD = $(ECO2_PTE)
eco2-clock-slew eco2-clock-slew-bad: PAIR_BUILD = $(ECO2_PAIR)
eco2-clock-slew eco2-clock-slew-bad: SLEW_LAYOUT_graupel_pte = $(ECO2_PTE)/6_final
eco2-clock-slew eco2-clock-slew-bad: SLEW_PARASITICS_graupel_pte = $(ECO2_PTE)/parasitics
eco2-clock-slew eco2-clock-slew-bad: SLEW_STEM_graupel_pte = $(ECO2_PTE_CHECKS)/clock_slew
eco2-clock-slew eco2-clock-slew-bad: SLEW_STEM_graupel_pair = $(ECO2_PAIR_CHECKS)/clock_slew
eco2-clock-slew eco2-clock-slew-bad: SLEW_LOGS_graupel_pte = $(ECO2_PTE_CHECKS)
eco2-clock-slew eco2-clock-slew-bad: SLEW_LOGS_graupel_pair = $(ECO2_PAIR_CHECKS)

eco2-clock-slew: eco2-pair
	@mkdir -p $(ECO2_PTE_CHECKS) $(ECO2_PAIR_CHECKS)
	status=0; for mode in $(SLEW_MODES); do \
		$(call slew_run,graupel_pte,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pte,$$mode) || status=1; \
		$(call slew_run,graupel_pair,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pair,$$mode) || status=1; \
	done; \
	test $$status -eq 0

eco2-clock-slew-bad: eco2-pair $(SLEW_CASE)
	@mkdir -p $(ECO2_PTE_CHECKS) $(ECO2_PAIR_CHECKS)
	graupel_pte=0; $(call slew_run,graupel_pte,func,bad,$(SLEW_CASE)) || graupel_pte=$$?; \
	graupel_pair=0; $(call slew_run,graupel_pair,func,bad,$(SLEW_CASE)) || graupel_pair=$$?; \
	grep -h '^case:' $(ECO2_PTE_CHECKS)/clock_slew_bad.log $(ECO2_PAIR_CHECKS)/clock_slew_bad.log; \
	cat $(call slew_report,graupel_pte,bad) $(call slew_report,graupel_pair,bad); \
	$(call slew_failed,graupel_pte) && $(call slew_failed,graupel_pair)

# GATED FLOPS AND SCAN SHIFT
# The gated share is taken on the ECO's final netlist, since the ECO writes no synthesized netlist of its own.
# ECO 1's patched netlist, the synthesized netlist of record, lacks the spares and any repair of ECO 2. The
# spare flops are left out of the share, and a spare put to use counts.
.PHONY: eco2-gated-flops eco2-gated-flops-bad eco2-scan-sim eco2-scan-sim-bad eco2-scan-unchained-bad
eco2-gated-flops:
	@$(call eco2_current,$(ECO2_PTE)/6_final.v)
	$(MAKE) --no-print-directory gated-flops GATED_NETLIST=$(ECO2_PTE)/6_final.v CHECKS_DIR=$(ECO2_PTE_CHECKS) \
		-o $(ECO2_PTE)/6_final.v

eco2-gated-flops-bad:
	$(MAKE) --no-print-directory gated-flops-bad CHECKS_DIR=$(ECO2_PTE_CHECKS)

eco2-scan-sim eco2-scan-sim-bad: eco2-%:
	@$(call eco2_current,$(ECO2_PTE)/6_final.v)
	$(MAKE) --no-print-directory $* SCAN_NETLIST=$(ECO2_PTE)/6_final.v CHECKS_DIR=$(ECO2_PTE_CHECKS) \
		-o $(ECO2_PTE)/6_final.v

# The final netlist with one spare flop put to use but left off the chains. The chains still shift, and the
# check must fail on that flop alone.
ECO2_UNCHAINED = $(ECO2_PTE_CHECKS)/scan_unchained
eco2-scan-unchained-bad: SCAN_NETLIST = $(ECO2_UNCHAINED).v
eco2-scan-unchained-bad:
	@$(call eco2_current,$(ECO2_PTE)/6_final.v)
	@mkdir -p $(ECO2_PTE_CHECKS)
	tclsh tests/cases/scan_unchained.tcl $(ECO2_PTE)/6_final.v $(ECO2_UNCHAINED).v | tee $(ECO2_UNCHAINED)_case.txt
	status=0; $(SCAN_RUN) -folder $(ECO2_UNCHAINED) > $(ECO2_UNCHAINED).log 2>&1 || status=$$?; \
	cat $(ECO2_UNCHAINED).log; \
	used=$$(sed -n 's/^case: \([^ ]*\) put to use.*/\1/p' $(ECO2_UNCHAINED)_case.txt); \
	test $$status -eq 1 && test -n "$$used" && grep -q "^FAIL chained .*, missing $$used$$" $(ECO2_UNCHAINED).log \
		&& test $$(grep -c '^PASS chain_' $(ECO2_UNCHAINED).log) -eq 8 \
		&& test $$(grep -c '^FAIL ' $(ECO2_UNCHAINED).log) -eq 1

# FOUR-STATE RESET RUN
# The function is ECO 1's, so both levels run on ECO 1's patched RTL.
.PHONY: eco2-fourstate eco2-fourstate-bad
eco2_fourstate = FOURSTATE_DESIGN=designs/$(1)_eco1.json FOURSTATE_FOLDER=$(ECO2_CHECKS)/fourstate/$(1) \
	FOURSTATE_SIM='$(FOURSTATE_SIM)' tclsh tests/fourstate/run.tcl $(1)
eco2_fourstate_patched = grep -q '/$(ECO1_SRC)/rtl/graupel_pte.sv$$' $(ECO2_CHECKS)/fourstate/$(1)/files.f \
	|| { echo "FAILED: $(1) was not simulated from $(ECO1_SRC)"; exit 1; }
eco2-fourstate:
	@$(call eco2_present,$(ECO1_SRC)/applied)
	@mkdir -p $(ECO2_CHECKS)
	for level in graupel_pte graupel_pair; do \
		$(call eco2_fourstate,$${level}) || exit 1; \
		$(call eco2_fourstate_patched,$${level}); \
	done 2>&1 | tee $(ECO2_CHECKS)/fourstate.log

eco2-fourstate-bad:
	@$(call eco2_present,$(ECO1_SRC)/applied)
	@mkdir -p $(ECO2_CHECKS)
	status=0; $(call eco2_fourstate,graupel_pte) +inject=chi_valid > $(ECO2_CHECKS)/fourstate_bad.log 2>&1 \
		|| status=$$?; \
	tail -n 5 $(ECO2_CHECKS)/fourstate_bad.log; \
	$(call eco2_fourstate_patched,graupel_pte); \
	test $$status -ne 0 && grep -q 'FOURSTATE FAIL' $(ECO2_CHECKS)/fourstate_bad.log

# FLOORPLAN AND SCAN TARGETS
# The targets that a routed layout can show, read as for ECO 1, with both ECOs' scripts among the flow's. The
# spare flops are counted apart from the scan flops.
ECO2_FLOORPLAN_FLOW = flow/*.tcl eco/eco1/*.tcl eco/eco2/*.tcl
ECO2_FLOORPLAN_LOG = $(ECO2_PTE_CHECKS)/floorplan_check.log
ECO2_FLOORPLAN_BAD_LOG = $(ECO2_PTE_CHECKS)/floorplan_bad.log

.PHONY: eco2-floorplan-check eco2-floorplan-bad
eco2-floorplan-check:
	@$(call eco2_current,$(ECO2_PTE)/6_final.def)
	@mkdir -p $(ECO2_PTE_CHECKS)
	$(call eco1_floorplan,$(ECO2_PTE)/6_final.def,flow/settings.tcl,$(ECO2_FLOORPLAN_FLOW),$(ECO2_FLOORPLAN_LOG))
	@echo "floorplan of the routed ECO layout: passed $(ECO1_FLOORPLAN_ROUTED)"

eco2-floorplan-bad:
	@mkdir -p $(ECO2_PTE_CHECKS)
	! { $(call eco1_floorplan,$(FLOORPLAN_BAD_DEF),$(FLOORPLAN_BAD_SETTINGS),$(FLOORPLAN_BAD_FLOW),$(ECO2_FLOORPLAN_BAD_LOG)); }
	for name in $(filter $(FLOORPLAN_BAD),$(ECO1_FLOORPLAN_ROUTED)); do \
		grep -q "^FAIL $$name " $(ECO2_FLOORPLAN_BAD_LOG) || { echo "no failure of $$name"; exit 1; }; \
	done

# STATIC DROP SPLIT
# From the sign-off runs of both ECO configurations.
.PHONY: eco2-ir-split eco2-ir-split-bad
eco2-ir-split:
	$(call ir_split,$(SIGNOFF_OUT),_eco2/report.json)

eco2-ir-split-bad:
	$(MAKE) --no-print-directory ir-split-bad RELEASE_DIR=$(ECO2_CHECKS)

# GROUNDED FILL AND SPARE DISTANCE
# Their own targets, on the ECO's final layout.
.PHONY: eco2-fill-bound eco2-fill-bound-bad eco2-spare-distance eco2-spare-distance-bad
eco2-fill-bound:
	$(MAKE) --no-print-directory fill-bound-eco2 FILL_BOUND_DB_eco2=$(ECO2_FINAL)

eco2-spare-distance:
	$(MAKE) --no-print-directory spare-distance-eco2 SPARE_LAYOUT_ECO2=$(ECO2_PTE)/6_final.def

eco2-fill-bound-bad eco2-spare-distance-bad: eco2-%:
	$(MAKE) --no-print-directory $*

# ALL OF THE ABOVE
# Each step runs with its own log, and the run fails if any step fails.
ECO2_CHECK_STEPS = pair pair-final-bad pair-tm2 pair-tm2-bad pair-flat pair-flat-bad \
	clock-insertion clock-insertion-bad clock-slew clock-slew-bad gated-flops gated-flops-bad \
	scan-sim scan-sim-bad scan-unchained-bad fourstate fourstate-bad floorplan-check floorplan-bad \
	ir-split ir-split-bad fill-bound fill-bound-bad spare-distance spare-distance-bad

.PHONY: eco2-checks
eco2-checks:
	@mkdir -p $(ECO2_CHECKS)/logs
	@failed=0; for step in $(ECO2_CHECK_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory eco2-$$step > $(ECO2_CHECKS)/logs/$$step.log 2>&1; then \
			echo "PASS eco2-$$step in $$(($$(date +%s) - start)) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL eco2-$$step in $$(($$(date +%s) - start)) s, from $(ECO2_CHECKS)/logs/$$step.log:"; \
			tail -n 20 $(ECO2_CHECKS)/logs/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "eco2-checks: $(words $(ECO2_CHECK_STEPS)) steps, $$failed failed"; \
	test $$failed -eq 0
