# PLACED NETLIST
# The last netlist of the flow, written from the placed database, and a copy without the scan outputs for
# the equivalence proof.
PLACED_NETLIST = $(BUILD)/3_2_place.v
PLACED_NETLIST_NO_SCAN_OUT = $(BUILD)/3_2_place_no_scan_out.v
$(PLACED_NETLIST) $(PLACED_NETLIST_NO_SCAN_OUT) &: $(BUILD)/3_2_place.odb scripts/placed_netlist.tcl
	@mkdir -p $(LOGS)
	PLACED_DB=$(BUILD)/3_2_place.odb NETLIST=$(PLACED_NETLIST) NETLIST_NO_SCAN_OUT=$(PLACED_NETLIST_NO_SCAN_OUT) \
		$(PNR) scripts/placed_netlist.tcl 2>&1 | tee $(LOGS)/3_2_netlist.log

EQ_NETLIST = $(PLACED_NETLIST_NO_SCAN_OUT)
include tools/checks.mk

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK = $(PNR) scripts/check_floorplan.tcl
.PHONY: floorplan-check
floorplan-check: $(BUILD)/3_2_place.odb
	@mkdir -p $(LOGS)
	FLOORPLAN_DEF=$(BUILD)/3_2_place.def FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_FLOW='flow/*.tcl' \
		FLOORPLAN_PENDING=signoff/pending \
		$(FLOORPLAN_CHECK) 2>&1 | tee $(LOGS)/floorplan_check.log

# CONTINUOUS INTEGRATION
# Two lanes run side by side: the function checks of release 4.0 and of release 2.0 with the RTL check, and
# release 4.0's flow through placement with the checks that read it. Each step runs in a make of its own with its own log,
# every step runs, and the run fails if any step fails. A step that needs the placed design fails unrun once
# the placement has failed, so that the flow is not started again for each of them. Coverage and mutants run
# with the function checks (make ci CI_MUTANTS= leaves the mutants out).
CI_BUILD ?= build/ci
CI_JOBS ?= 4
CI_THREADS ?= 4
CI_MUTANTS ?= 1
CI_PLACE = $(CI_BUILD)/graupel_pte
CI_PAIR = $(CI_BUILD)/graupel_pair
ci_comma := ,
CI_FUNCTION = lock,design,bench,coverage$(if $(CI_MUTANTS),$(ci_comma)mutants)
CI_FUNCTION_STEPS = r20-tree r30-tree functions rtl-check rtl-check-bad
CI_LAYOUT_STEPS = gated-flops-bad floorplan-bad fourstate fourstate-bad place equivalence early-graupel_pte \
	early-graupel_pair floorplan gated-flops scan-sim scan-sim-bad
CI_AFTER_PLACE = equivalence early-graupel_pte early-graupel_pair floorplan scan-sim scan-sim-bad
CI_STEPS = $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS)

# ci_lane NAME STEPS appends one line for each step to the lane's file as it ends.
define ci_lane
for step in $(2); do \
	step_start=$$(date +%s); \
	if [ -f $(CI_BUILD)/place.failed ] && [[ " $(CI_AFTER_PLACE) " == *" $$step "* ]]; then \
		echo "not run, since the place step failed" > $(CI_BUILD)/logs/$$step.log; \
		line="FAIL $$step, not run"; \
	elif $(MAKE) --no-print-directory ci-$$step THREADS=$(CI_THREADS) > $(CI_BUILD)/logs/$$step.log 2>&1; then \
		line="PASS $$step in $$(($$(date +%s) - step_start)) s"; \
	else \
		[ $$step != place ] || touch $(CI_BUILD)/place.failed; \
		line="FAIL $$step in $$(($$(date +%s) - step_start)) s"; \
	fi; \
	echo "$$line" | tee -a $(CI_BUILD)/lane-$(1).txt; \
done
endef

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_BUILD)/logs $(CI_BUILD)/counts $(CI_BUILD)/place.failed $(CI_BUILD)/lane-*.txt
	@mkdir -p $(CI_BUILD)/logs
	@ci_start=$$(date +%s); \
	( $(call ci_lane,function,$(CI_FUNCTION_STEPS)) ) & function_lane=$$!; \
	$(call ci_lane,layout,$(CI_LAYOUT_STEPS)); \
	wait $$function_lane; \
	passed=$$(cat $(CI_BUILD)/lane-*.txt | grep -c '^PASS ' || true); \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	for step in $(CI_STEPS); do \
		grep -q "^PASS $$step in " $(CI_BUILD)/lane-*.txt && continue; \
		echo "FAIL $$step, end of $(CI_BUILD)/logs/$$step.log:"; \
		tail -n 40 $(CI_BUILD)/logs/$$step.log 2> /dev/null | sed 's/^/    /'; \
	done; \
	echo "$$passed $$failed" > $(CI_BUILD)/counts; \
	echo "ci: $$passed passed, $$failed failed, $$((($$(date +%s) - ci_start) / 60)) minutes"; \
	test $$failed -eq 0

# Release 2.0's RTL and design files come from its release commit in this checkout's history, which must be
# there, and release 3.0's RTL for the RTL check from its own.
ci-r20-tree:
	$(MAKE) --no-print-directory r20-tree

ci-r30-tree:
	$(MAKE) --no-print-directory r30-tree

ci-rtl-check ci-rtl-check-bad: ci-%:
	$(MAKE) --no-print-directory $* RTL_CHECK_DIR=$(CI_BUILD)/rtl-check

# The function checks of both levels of release 4.0 and of release 2.0 run side by side, each with a log of
# its own and three jobs, which with the layout lane's four threads fill a 15-core machine. Release 3.0's RTL
# is release 4.0's, which the RTL check holds, so its function checks run with its sign-off in make signoff.
# Releases 1.0 to 1.3, whose sources are fixed by their release commit, are checked by make signoff-all.
CI_LEVELS = graupel_pte_r4 graupel_pair_r4 graupel_pte_r2 graupel_pair_r2
CI_LEVEL_JOBS ?= 3
ci-functions:
	status=0; $(MAKE) --no-print-directory -j $(words $(CI_LEVELS)) $(addprefix ci-function-log-,$(CI_LEVELS)) \
		|| status=$$?; \
	for level in $(CI_LEVELS); do \
		echo "$$level:"; grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF ' $(CI_BUILD)/logs/function-$$level.log | sed 's/^/  /'; \
	done; \
	test $$status -eq 0
ci-function-log-%:
	$(MAKE) --no-print-directory ci-function-$* CI_JOBS=$(CI_LEVEL_JOBS) > $(CI_BUILD)/logs/function-$*.log 2>&1 \
		|| { tail -n 40 $(CI_BUILD)/logs/function-$*.log; false; }

$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out $(CI_BUILD)/signoff/$*.function -j $(CI_JOBS)

ci-place:
	$(MAKE) --no-print-directory place BUILD=$(CI_PLACE)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence BUILD=$(CI_PLACE) EQ_DIR=$(CI_BUILD)/equivalence

ci-early-graupel_pte:
	$(MAKE) --no-print-directory $(CI_PLACE)/3_2_place.odb BUILD=$(CI_PLACE)
	signoff run signoff/graupel_pte_r4.toml --early $(CI_PLACE)/3_2_place.def --out $(CI_BUILD)/signoff/graupel_pte_r4.early \
		-j $(CI_JOBS)

# The pair is synthesized with graupel_pte as a cell of its own, from views of the block's placed stage that
# CI has just built, and the early run reads those views in place of the routed ones.
CI_VIEWS = $(CI_PLACE)/views
ci-early-graupel_pair:
	$(MAKE) --no-print-directory views PTE_BUILD=$(CI_PLACE) BUILD=$(CI_PLACE) VIEW_STAGE=3_2_place
	$(MAKE) --no-print-directory pair-synth PTE_BUILD=$(CI_PLACE) BUILD=$(CI_PLACE) VIEW_STAGE=3_2_place \
		PAIR_BUILD=$(CI_PAIR)
	signoff run signoff/graupel_pair_r4.toml --early $(CI_PAIR)/1_synth.v -D views=$(CI_VIEWS) -D block=$(CI_PLACE) \
		-D build=$(CI_PAIR) --out $(CI_BUILD)/signoff/graupel_pair_r4.early -j $(CI_JOBS)

ci-floorplan:
	$(MAKE) --no-print-directory floorplan-check BUILD=$(CI_PLACE)

# The check must fail on a floorplan that breaks every target, and name each broken target.
FLOORPLAN_BAD = utilization aspect halo macros channel scan_flops chain_0 chain_1 chain_7 chained layer_ranges layers
ci-floorplan-bad:
	@mkdir -p $(CI_BUILD)
	status=0; FLOORPLAN_DEF=tests/cases/floorplan_bad.def FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
		FLOORPLAN_FLOW=tests/cases/floorplan_bad_flow.tcl $(FLOORPLAN_CHECK) > $(CI_BUILD)/floorplan_bad.log 2>&1 \
		|| status=$$?; \
	grep -E '^(PASS|FAIL) |^floorplan:' $(CI_BUILD)/floorplan_bad.log || true; \
	test $$status -ne 0 && grep -q '^floorplan: .* [1-9][0-9]* failed, 0 open$$' $(CI_BUILD)/floorplan_bad.log
	for name in $(FLOORPLAN_BAD); do \
		grep -q "^FAIL $$name " $(CI_BUILD)/floorplan_bad.log || { echo "no failure of $$name"; exit 1; }; \
	done

# Own checks, each with the bad input on which it must fail.
ci-gated-flops ci-gated-flops-bad ci-scan-sim ci-scan-sim-bad ci-fourstate ci-fourstate-bad: ci-%:
	$(MAKE) --no-print-directory $* BUILD=$(CI_PLACE) CHECKS_DIR=$(CI_BUILD)/checks
