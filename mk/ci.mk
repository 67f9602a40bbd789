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
# Every step runs, each with its own log, and the run fails if any step fails. Coverage and mutants run with
# the function checks (make ci CI_MUTANTS= leaves the mutants out).
CI_BUILD ?= build/ci
CI_JOBS ?= 8
CI_MUTANTS ?= 1
CI_PLACE = $(CI_BUILD)/graupel_pte
CI_PAIR = $(CI_BUILD)/graupel_pair
ci_comma := ,
CI_FUNCTION = lock,design,bench,coverage$(if $(CI_MUTANTS),$(ci_comma)mutants)
CI_STEPS = r13-tree eco1-patch eco3-patch functions configs-eco2 place equivalence equivalence-r13 early-graupel_pte \
	early-graupel_pair floorplan floorplan-bad gated-flops gated-flops-bad scan-sim scan-sim-bad fourstate fourstate-bad

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_BUILD)/logs
	@rm -f $(CI_BUILD)/counts
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/logs/$$step.log 2>&1; then \
			passed=$$((passed + 1)); \
			echo "PASS $$step in $$(($$(date +%s) - start)) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL $$step in $$(($$(date +%s) - start)) s, from $(CI_BUILD)/logs/$$step.log:"; \
			tail -n 40 $(CI_BUILD)/logs/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "$$passed $$failed" > $(CI_BUILD)/counts; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Releases 1.0 to 1.3 come from release 1.3's release commit in this checkout's history, which must be there.
ci-r13-tree:
	$(MAKE) --no-print-directory r13-tree

# ECO 1's patches must apply exactly to release 1.0's RTL and bench in that tree, and its configurations then
# run on the patched copy. ECO 3's apply after ECO 1's, to a copy of their own.
ci-eco1-patch:
	$(MAKE) --no-print-directory eco1-source

ci-eco3-patch:
	$(MAKE) --no-print-directory eco3-source

# The function checks of release 2.0's two levels and of the earlier releases' run side by side, each on a
# share of the machine, with a log of its own: release 1.0's two levels, ECO 1's two configurations (release
# 1.1, whose design files release 1.2 shares) and ECO 3's two (release 1.3), each on its own RTL and bench.
CI_LEVELS = graupel_pte_r2 graupel_pair_r2 graupel_pte graupel_pair graupel_pte_eco1 graupel_pair_eco1 \
	graupel_pte_eco3 graupel_pair_eco3
CI_LEVEL_JOBS ?= 2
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

# Release 1.2's configurations share their design files with ECO 1's, whose function checks above cover the
# bench, coverage and mutants of both. Here they are read and held to the locked limits.
CI_ECO2_CONFIGS = graupel_pte_eco2 graupel_pair_eco2
ci-configs-eco2:
	for config in $(CI_ECO2_CONFIGS); do \
		signoff run signoff/$$config.toml --only lock,design --out $(CI_BUILD)/signoff/$$config.configs -j $(CI_JOBS) \
			|| exit 1; \
	done

ci-place:
	$(MAKE) --no-print-directory place BUILD=$(CI_PLACE)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence BUILD=$(CI_PLACE) EQ_DIR=$(CI_BUILD)/equivalence

# Release 2.0's RTL against release 1.3's, in release 2.0's own tree
ci-equivalence-r13:
	$(MAKE) --no-print-directory r20-equivalence-r13

ci-early-graupel_pte:
	$(MAKE) --no-print-directory $(CI_PLACE)/3_2_place.odb BUILD=$(CI_PLACE)
	signoff run signoff/graupel_pte_f150.toml --early $(CI_PLACE)/3_2_place.def --out $(CI_BUILD)/signoff/graupel_pte_f150.early \
		-j $(CI_JOBS)

# The pair is synthesized with graupel_pte as a cell of its own, from views of the block's placed stage that
# CI has just built, and the early run reads those views in place of the routed ones.
CI_VIEWS = $(CI_PLACE)/views
ci-early-graupel_pair:
	$(MAKE) --no-print-directory views PTE_BUILD=$(CI_PLACE) BUILD=$(CI_PLACE) VIEW_STAGE=3_2_place
	$(MAKE) --no-print-directory pair-synth PTE_BUILD=$(CI_PLACE) BUILD=$(CI_PLACE) VIEW_STAGE=3_2_place \
		PAIR_BUILD=$(CI_PAIR)
	signoff run signoff/graupel_pair_f150.toml --early $(CI_PAIR)/1_synth.v -D views=$(CI_VIEWS) -D block=$(CI_PLACE) \
		-D build=$(CI_PAIR) --out $(CI_BUILD)/signoff/graupel_pair_f150.early -j $(CI_JOBS)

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
