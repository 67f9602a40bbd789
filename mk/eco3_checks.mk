# ECO 3: THE PAIR AND THE OWN CHECKS
# Called as ECO 2's are. Nothing here builds the ECO's layout, views or patched RTL, or touches an earlier
# release's build, and a missing file of the ECO, or one made from its final layout but older, stops the
# check. The ECO writes the final database last, after its DEF and netlist, so those two are not held to be
# newer. Every script finds the spares by their connections, so the cells that the change put to use count as
# logic. The clock and scan checks must each see at least one spare flop put to use, or they have not judged
# the change.
ECO3_CHECKS ?= build/eco3-checks
ECO3_PTE_CHECKS = $(ECO3_CHECKS)/graupel_pte
ECO3_PAIR_CHECKS = $(ECO3_CHECKS)/graupel_pair
ECO3_FINAL = $(ECO3_PTE)/6_final.odb
ECO3_LAYOUT = $(addprefix $(ECO3_PTE)/6_final.,odb def v)

eco3_present = for file in $(1); do \
	test -f $$file || { echo "FAILED: no $$file"; exit 1; }; done
eco3_current = $(call eco3_present,$(1)); for file in $(filter-out $(ECO3_LAYOUT),$(1)); do \
	test ! $$file -ot $(ECO3_FINAL) || { echo "FAILED: $$file is older than $(ECO3_FINAL)"; exit 1; }; done

# THE PAIR ON THE ECO'S BLOCK
# Built by release 1.0's rules from the ECO's views and GDS, taken as they stand (-o), and started again from
# synthesis whenever they differ from the pair's last build.
ECO3_PAIR_READS = $(ECO3_PTE)/views/graupel_pte.lef $(foreach c,$(VIEW_CORNERS),$(ECO3_PTE)/views/graupel_pte_$(c).lib) \
	$(ECO3_PTE)/6_final.gds
ECO3_BLOCK = $(ECO3_FINAL) $(ECO3_PTE)/6_final.def $(ECO3_PTE)/6_final.v \
	$(foreach c,$(VIEW_CORNERS),$(ECO3_PTE)/parasitics/$(c).spef) $(ECO3_PAIR_READS)
ECO3_AS_IS = $(ECO3_BLOCK) $(ECO3_PTE)/parasitics/nominal.spef \
	$(foreach c,$(VIEW_CORNERS),$(ECO3_PTE)/views/graupel_pte_$(c).spef) \
	$(addprefix $(ECO3_PTE)/views/sdc/,graupel_pte.func.sdc graupel_pte.shift.sdc)
ECO3_PAIR_SPEFS = $(foreach c,$(VIEW_CORNERS),$(ECO3_PAIR)/parasitics/$(c).spef)
eco3_pair_make = $(MAKE) --no-print-directory PTE_BUILD=$(ECO3_PTE) PAIR_BUILD=$(ECO3_PAIR) $(addprefix -o ,$(ECO3_AS_IS))

.PHONY: eco3-pair eco3-pair-final-bad eco3-pair-tm2 eco3-pair-tm2-bad eco3-pair-flat eco3-pair-flat-bad
eco3-pair:
	@$(call eco3_current,$(ECO3_BLOCK))
	@mkdir -p $(ECO3_PAIR)
	@sha256sum $(ECO3_PAIR_READS) > $(ECO3_PAIR)/block.sum.new
	@if cmp -s $(ECO3_PAIR)/block.sum.new $(ECO3_PAIR)/block.sum; then rm $(ECO3_PAIR)/block.sum.new; \
		else echo "the ECO's block changed, the pair starts from synthesis"; rm -f $(ECO3_PAIR)/1_synth.v; \
		mv $(ECO3_PAIR)/block.sum.new $(ECO3_PAIR)/block.sum; fi
	$(eco3_pair_make) pair-final pair-gds $(ECO3_PAIR_SPEFS)

eco3-pair-final-bad eco3-pair-tm2 eco3-pair-flat: eco3-%: eco3-pair
	$(eco3_pair_make) $*

eco3-pair-tm2-bad eco3-pair-flat-bad: eco3-%:
	$(eco3_pair_make) $*

# CLOCK INSERTION
# The used flop's clock may be joined to a leaf far from it, and the report gives its latency and join.
.PHONY: eco3-clock-insertion eco3-clock-insertion-bad
eco3_insertion = RESULTS_DIR=$(ECO3_PTE_CHECKS) REPORTS_DIR=$(ECO3_PTE_CHECKS) CLOCK_DB=$(ECO3_FINAL) \
	CLOCK_REPORT=$(ECO3_PTE_CHECKS)/$(1).txt CLOCK_CASE=$(2) $(PNR) scripts/clock_insertion.tcl
eco3-clock-insertion:
	@$(call eco3_present,$(ECO3_FINAL))
	@mkdir -p $(ECO3_PTE_CHECKS)
	$(call eco3_insertion,clock_insertion,) 2>&1 | tee $(ECO3_PTE_CHECKS)/clock_insertion.log
	@grep -q '^in use *[1-9]' $(ECO3_PTE_CHECKS)/clock_insertion.txt \
		|| { echo "FAILED: no spare flop put to use among the sinks"; exit 1; }

eco3-clock-insertion-bad:
	@$(call eco3_present,$(ECO3_FINAL))
	@mkdir -p $(ECO3_PTE_CHECKS)
	status=0; $(call eco3_insertion,clock_insertion_bad,tests/cases/clock_late_register.tcl) \
		> $(ECO3_PTE_CHECKS)/clock_insertion_bad.log 2>&1 || status=$$?; \
	cat $(ECO3_PTE_CHECKS)/clock_insertion_bad.txt; \
	test $$status -ne 0 && grep -q '^FAILED: skew' $(ECO3_PTE_CHECKS)/clock_insertion_bad.txt

# CLOCK SLEW
# Release 1.0's runs with each level's layout, parasitics and reports moved to the ECO's. The variables below
# hold for these two targets alone.
.PHONY: eco3-clock-slew eco3-clock-slew-bad
eco3-clock-slew eco3-clock-slew-bad: PTE_BUILD = $(ECO3_PTE)
eco3-clock-slew eco3-clock-slew-bad: PAIR_BUILD = $(ECO3_PAIR)
eco3-clock-slew eco3-clock-slew-bad: SLEW_LAYOUT_graupel_pte = $(ECO3_PTE)/6_final
eco3-clock-slew eco3-clock-slew-bad: SLEW_PARASITICS_graupel_pte = $(ECO3_PTE)/parasitics
eco3-clock-slew eco3-clock-slew-bad: SLEW_STEM_graupel_pte = $(ECO3_PTE_CHECKS)/clock_slew
eco3-clock-slew eco3-clock-slew-bad: SLEW_STEM_graupel_pair = $(ECO3_PAIR_CHECKS)/clock_slew
eco3-clock-slew eco3-clock-slew-bad: SLEW_LOGS_graupel_pte = $(ECO3_PTE_CHECKS)
eco3-clock-slew eco3-clock-slew-bad: SLEW_LOGS_graupel_pair = $(ECO3_PAIR_CHECKS)

eco3-clock-slew: eco3-pair
	@mkdir -p $(ECO3_PTE_CHECKS) $(ECO3_PAIR_CHECKS)
	status=0; for mode in $(SLEW_MODES); do \
		$(call slew_run,graupel_pte,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pte,$$mode) || status=1; \
		grep -q 'a spare flop put to use: slow' $(call slew_report,graupel_pte,$$mode) \
			|| { echo "FAILED: no spare flop put to use among the $$mode sinks"; status=1; }; \
		$(call slew_run,graupel_pair,$$mode,$$mode,) || status=1; \
		cat $(call slew_report,graupel_pair,$$mode) || status=1; \
	done; \
	test $$status -eq 0

eco3-clock-slew-bad: eco3-pair $(SLEW_CASE)
	@mkdir -p $(ECO3_PTE_CHECKS) $(ECO3_PAIR_CHECKS)
	graupel_pte=0; $(call slew_run,graupel_pte,func,bad,$(SLEW_CASE)) || graupel_pte=$$?; \
	graupel_pair=0; $(call slew_run,graupel_pair,func,bad,$(SLEW_CASE)) || graupel_pair=$$?; \
	grep -h '^case:' $(ECO3_PTE_CHECKS)/clock_slew_bad.log $(ECO3_PAIR_CHECKS)/clock_slew_bad.log; \
	cat $(call slew_report,graupel_pte,bad) $(call slew_report,graupel_pair,bad); \
	$(call slew_failed,graupel_pte) && $(call slew_failed,graupel_pair)

# GATED FLOPS AND SCAN SHIFT
# On the ECO's final netlist, as for ECO 2. The used flop is clocked from an ungated leaf and counts in the
# gated share, and it must lie on a chain.
.PHONY: eco3-gated-flops eco3-gated-flops-bad eco3-scan-sim eco3-scan-sim-bad eco3-scan-unchained-bad \
	eco3-scan-used-unchained-bad
eco3-gated-flops:
	@$(call eco3_current,$(ECO3_PTE)/6_final.v)
	$(MAKE) --no-print-directory gated-flops GATED_NETLIST=$(ECO3_PTE)/6_final.v CHECKS_DIR=$(ECO3_PTE_CHECKS) \
		-o $(ECO3_PTE)/6_final.v

eco3-gated-flops-bad:
	$(MAKE) --no-print-directory gated-flops-bad CHECKS_DIR=$(ECO3_PTE_CHECKS)

eco3-scan-sim:
	@$(call eco3_current,$(ECO3_PTE)/6_final.v)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO3_PTE)/6_final.v CHECKS_DIR=$(ECO3_PTE_CHECKS) \
		-o $(ECO3_PTE)/6_final.v
	@grep -q '^spare flops put to use: spare.* on chain [0-7],' $(ECO3_PTE_CHECKS)/scan_shift.log \
		|| { echo "FAILED: no spare flop put to use on a chain"; exit 1; }

eco3-scan-sim-bad:
	@$(call eco3_current,$(ECO3_PTE)/6_final.v)
	$(MAKE) --no-print-directory scan-sim-bad SCAN_NETLIST=$(ECO3_PTE)/6_final.v CHECKS_DIR=$(ECO3_PTE_CHECKS) \
		-o $(ECO3_PTE)/6_final.v

# Two copies of the final netlist that must each fail on one flop alone while the chains still shift: one with
# an unused spare flop put to use off the chains, and one with the used flop taken off its chain.
ECO3_UNCHAINED = $(ECO3_PTE_CHECKS)/scan_unchained
ECO3_USED_UNCHAINED = $(ECO3_PTE_CHECKS)/scan_used_unchained
eco3_unchained = $(call eco3_current,$(ECO3_PTE)/6_final.v); \
	mkdir -p $(ECO3_PTE_CHECKS); \
	tclsh $(2) $(ECO3_PTE)/6_final.v $(1).v | tee $(1)_case.txt; \
	status=0; $(SCAN_RUN) -folder $(1) > $(1).log 2>&1 || status=$$?; \
	cat $(1).log; \
	flop=$$(sed -n 's/^case: \([^ ]*\) $(3).*/\1/p' $(1)_case.txt); \
	test $$status -eq 1 && test -n "$$flop" && grep -q "^FAIL chained .*, missing $$flop$$" $(1).log \
		&& test $$(grep -c '^PASS chain_' $(1).log) -eq 8 && test $$(grep -c '^FAIL ' $(1).log) -eq 1
eco3-scan-unchained-bad: SCAN_NETLIST = $(ECO3_UNCHAINED).v
eco3-scan-unchained-bad:
	$(call eco3_unchained,$(ECO3_UNCHAINED),tests/cases/scan_unchained.tcl,put to use)

eco3-scan-used-unchained-bad: SCAN_NETLIST = $(ECO3_USED_UNCHAINED).v
eco3-scan-used-unchained-bad:
	$(call eco3_unchained,$(ECO3_USED_UNCHAINED),tests/cases/scan_used_unchained.tcl,taken off its chain)

# FOUR-STATE RESET RUN
# Both levels on ECO 3's patched RTL.
.PHONY: eco3-fourstate eco3-fourstate-bad
eco3_fourstate = FOURSTATE_DESIGN=designs/$(1)_eco3.json FOURSTATE_FOLDER=$(ECO3_CHECKS)/fourstate/$(1) \
	FOURSTATE_SIM='$(FOURSTATE_SIM)' tclsh tests/fourstate/run.tcl $(1)
eco3_fourstate_patched = grep -q '/$(ECO3_SRC)/rtl/pte_regif.sv$$' $(ECO3_CHECKS)/fourstate/$(1)/files.f \
	|| { echo "FAILED: $(1) was not simulated from $(ECO3_SRC)"; exit 1; }
eco3-fourstate:
	@$(call eco3_present,$(ECO3_SRC)/applied)
	@mkdir -p $(ECO3_CHECKS)
	for level in graupel_pte graupel_pair; do \
		$(call eco3_fourstate,$${level}) || exit 1; \
		$(call eco3_fourstate_patched,$${level}); \
	done 2>&1 | tee $(ECO3_CHECKS)/fourstate.log

eco3-fourstate-bad:
	@$(call eco3_present,$(ECO3_SRC)/applied)
	@mkdir -p $(ECO3_CHECKS)
	status=0; $(call eco3_fourstate,graupel_pte) +inject=chi_valid > $(ECO3_CHECKS)/fourstate_bad.log 2>&1 \
		|| status=$$?; \
	tail -n 5 $(ECO3_CHECKS)/fourstate_bad.log; \
	$(call eco3_fourstate_patched,graupel_pte); \
	test $$status -ne 0 && grep -q 'FOURSTATE FAIL' $(ECO3_CHECKS)/fourstate_bad.log

# FLOORPLAN AND SCAN TARGETS
# The targets that a routed layout can show, read as for ECO 1, with every ECO's scripts among the flow's.
ECO3_FLOORPLAN_FLOW = flow/*.tcl eco/eco1/*.tcl eco/eco2/*.tcl eco/eco3/*.tcl
ECO3_FLOORPLAN_LOG = $(ECO3_PTE_CHECKS)/floorplan_check.log
ECO3_FLOORPLAN_BAD_LOG = $(ECO3_PTE_CHECKS)/floorplan_bad.log

.PHONY: eco3-floorplan-check eco3-floorplan-bad
eco3-floorplan-check:
	@$(call eco3_current,$(ECO3_PTE)/6_final.def)
	@mkdir -p $(ECO3_PTE_CHECKS)
	$(call eco1_floorplan,$(ECO3_PTE)/6_final.def,flow/settings.tcl,$(ECO3_FLOORPLAN_FLOW),$(ECO3_FLOORPLAN_LOG))
	@echo "floorplan of the routed ECO layout: passed $(ECO1_FLOORPLAN_ROUTED)"

eco3-floorplan-bad:
	@mkdir -p $(ECO3_PTE_CHECKS)
	! { $(call eco1_floorplan,$(FLOORPLAN_BAD_DEF),$(FLOORPLAN_BAD_SETTINGS),$(FLOORPLAN_BAD_FLOW),$(ECO3_FLOORPLAN_BAD_LOG)); }
	for name in $(filter $(FLOORPLAN_BAD),$(ECO1_FLOORPLAN_ROUTED)); do \
		grep -q "^FAIL $$name " $(ECO3_FLOORPLAN_BAD_LOG) || { echo "no failure of $$name"; exit 1; }; \
	done

# STATIC DROP SPLIT
# From the sign-off runs of both ECO configurations.
.PHONY: eco3-ir-split eco3-ir-split-bad
eco3-ir-split:
	$(call ir_split,$(SIGNOFF_OUT),_eco3/report.json)

eco3-ir-split-bad:
	$(MAKE) --no-print-directory ir-split-bad RELEASE_DIR=$(ECO3_CHECKS)

# GROUNDED FILL AND SPARE DISTANCE
# Their own targets, on the ECO's final layout. The spare distance is taken to the pool that is left, and its
# bad run cuts the spares of the west third from the same layout.
.PHONY: eco3-fill-bound eco3-fill-bound-bad eco3-spare-distance eco3-spare-distance-bad
eco3-fill-bound:
	$(MAKE) --no-print-directory fill-bound-eco3 FILL_BOUND_DB_eco3=$(ECO3_FINAL)

eco3-fill-bound-bad:
	$(MAKE) --no-print-directory fill-bound-bad

eco3-spare-distance:
	$(MAKE) --no-print-directory spare-distance-eco3 SPARE_LAYOUT_ECO3=$(ECO3_PTE)/6_final.def \
		SPARE_CHECKS_ECO3=$(ECO3_CHECKS)

eco3-spare-distance-bad:
	$(MAKE) --no-print-directory spare-distance-bad SPARE_LAYOUT_BAD=$(ECO3_PTE)/6_final.def SPARE_CHECKS=$(ECO3_CHECKS)

# ALL OF THE ABOVE
# Each step runs with its own log, and the run fails if any step fails.
ECO3_CHECK_STEPS = pair pair-final-bad pair-tm2 pair-tm2-bad pair-flat pair-flat-bad \
	clock-insertion clock-insertion-bad clock-slew clock-slew-bad gated-flops gated-flops-bad \
	scan-sim scan-sim-bad scan-unchained-bad scan-used-unchained-bad fourstate fourstate-bad \
	floorplan-check floorplan-bad ir-split ir-split-bad fill-bound fill-bound-bad spare-distance spare-distance-bad

.PHONY: eco3-checks
eco3-checks:
	@mkdir -p $(ECO3_CHECKS)/logs
	@failed=0; for step in $(ECO3_CHECK_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory eco3-$$step > $(ECO3_CHECKS)/logs/$$step.log 2>&1; then \
			echo "PASS eco3-$$step in $$(($$(date +%s) - start)) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL eco3-$$step in $$(($$(date +%s) - start)) s, from $(ECO3_CHECKS)/logs/$$step.log:"; \
			tail -n 20 $(ECO3_CHECKS)/logs/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "eco3-checks: $(words $(ECO3_CHECK_STEPS)) steps, $$failed failed"; \
	test $$failed -eq 0
