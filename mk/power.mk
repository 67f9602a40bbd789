POWER_DIR ?= build/r4/power-baseline

# POWER BY UNIT
# A sign-off run folder whose power check has run. Cells without a unit in their name are placed by the
# final netlist's connections.
POWER_RUN ?= $(POWER_DIR)/signoff
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v

.PHONY: power-units power-units-bad
power-units:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_units.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) 2>&1 \
		| tee $(POWER_DIR)/power_units.log

# The instance list cut off in the middle of a line must fail.
power-units-bad:
	@mkdir -p $(POWER_DIR)
	status=0; python3 scripts/power_units.py --run tests/cases/power_units_truncated --netlist $(POWER_NETLIST) \
		> $(POWER_DIR)/power_units_bad.log 2>&1 || status=$$?; \
	cat $(POWER_DIR)/power_units_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL .*instances.tsv line 6' $(POWER_DIR)/power_units_bad.log

# MACRO ACCESSES IN THE WORKLOAD WINDOW
# The locked testbench's workload run on the derivative's RTL, in the order of its design file, with the counter
# of tests/power bound in. The window is the one that the run prints.
include tools/power_count.mk
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
# The bench's workload run as the design file gives it, with its clock period
workload_plusargs = $(shell python3 -c 'import json, sys; print(next(run for run in \
	json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+test=workload" in run.split()))' $(1))
MACRO_COUNT_DESIGN ?= designs/graupel_pte_r4.json
MACRO_COUNT_DIR ?= $(POWER_DIR)/macro_counts
RTL ?= $(call design_files,$(MACRO_COUNT_DESIGN),["files"])
MACRO_COUNT_BENCH = $(call design_files,$(MACRO_COUNT_DESIGN),["bench"]["files"])
# The kit's models come last, since their timescale of 1ns/10ps would otherwise reach the bench and round its
# 3.333 ns half period.
CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v)
MACRO_COUNT_POWER_RUN ?= $(POWER_RUN)
SRAM_TYPICAL = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# The detector's writes by cause come from a probe bound to its internal nets. Empty it for an RTL whose
# detector has other names.
MACRO_COUNT_PROBES ?= tests/power/history_count.sv

.PHONY: macro-counts macro-counts-bad
macro-counts:
	test -n "$(RTL)"
	rm -rf $(MACRO_COUNT_DIR)
	mkdir -p $(MACRO_COUNT_DIR)
	printf '%s\n' $(RTL) $(MACRO_COUNT_BENCH) tests/power/macro_count.sv $(MACRO_COUNT_PROBES) $(CELL_MODELS) \
		> $(MACRO_COUNT_DIR)/files.f
	status=0; $(MACRO_COUNT_SIM) -f $(MACRO_COUNT_DIR)/files.f --top graupel_pte_tb \
		$(call workload_plusargs,$(MACRO_COUNT_DESIGN)) \
		+macro_count_file=$(MACRO_COUNT_DIR)/counts.txt +history_count_file=$(MACRO_COUNT_DIR)/history.txt \
		> $(MACRO_COUNT_DIR)/sim.log 2>&1 || status=$$?; \
	tail -n 5 $(MACRO_COUNT_DIR)/sim.log; test $$status -eq 0
	python3 scripts/macro_counts.py --log $(MACRO_COUNT_DIR)/sim.log --counts $(MACRO_COUNT_DIR)/counts.txt \
		$(addprefix --liberty ,$(SRAM_TYPICAL)) $(addprefix --power-run ,$(MACRO_COUNT_POWER_RUN)) \
		$(if $(MACRO_COUNT_PROBES),--history $(MACRO_COUNT_DIR)/history.txt) 2>&1 \
		| tee $(MACRO_COUNT_DIR)/macro_counts.log

# Counts from a run that the testbench failed must not be taken.
macro-counts-bad:
	@mkdir -p $(POWER_DIR)
	status=0; python3 scripts/macro_counts.py --log tests/cases/macro_counts_failed_run/sim.log \
		--counts tests/cases/macro_counts_failed_run/counts.txt > $(POWER_DIR)/macro_counts_bad.log 2>&1 \
		|| status=$$?; \
	cat $(POWER_DIR)/macro_counts_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL .*no BENCH PASS' $(POWER_DIR)/macro_counts_bad.log

# POWER ESTIMATE FROM THE MACROS' ENABLE STATES
# Each macro's part is counted in the workload run on RTL, every clock classified by its exact (A_MEN, A_WEN,
# A_REN) state, and the rest is sign-off's power run less its ten macros. RTL_COMMIT takes the RTL, bench
# and design file from a commit of the history. The goal is the derivative's.
POWER_LIMIT_MW ?= 22.7
DESIGN ?= designs/graupel_pte_r4.json
ESTIMATE_DIR ?= $(POWER_DIR)/estimate
ESTIMATE_SOURCE = $(if $(RTL_COMMIT),$(ESTIMATE_DIR)/source/)
ESTIMATE_DESIGN = $(ESTIMATE_SOURCE)$(DESIGN)
ESTIMATE_RTL = $(if $(filter command line,$(origin RTL)),$(RTL),$(addprefix $(ESTIMATE_SOURCE),$(call design_files,$(ESTIMATE_DESIGN),["files"])))
ESTIMATE_BENCH = $(addprefix $(ESTIMATE_SOURCE),$(call design_files,$(ESTIMATE_DESIGN),["bench"]["files"]))
ESTIMATE_ARGS = --log $(ESTIMATE_DIR)/sim.log --states $(ESTIMATE_DIR)/states.txt \
	$(addprefix --liberty ,$(SRAM_TYPICAL)) --power-run $(POWER_RUN) --limit-mw $(POWER_LIMIT_MW)

.PHONY: power-estimate power-estimate-source power-estimate-bad
power-estimate-source:
	rm -rf $(ESTIMATE_DIR)
	mkdir -p $(ESTIMATE_DIR)
	$(if $(RTL_COMMIT),mkdir -p $(ESTIMATE_SOURCE) && git archive $(RTL_COMMIT) rtl tb designs | tar -x -C $(ESTIMATE_SOURCE))

power-estimate: power-estimate-source
	test -n "$(ESTIMATE_RTL)" && test -n "$(ESTIMATE_BENCH)"
	printf '%s\n' $(ESTIMATE_RTL) $(ESTIMATE_BENCH) tests/power/macro_states.sv $(CELL_MODELS) > $(ESTIMATE_DIR)/files.f
	test -n "$(call workload_plusargs,$(ESTIMATE_DESIGN))"
	status=0; $(MACRO_COUNT_SIM) -f $(ESTIMATE_DIR)/files.f --top graupel_pte_tb \
		$(call workload_plusargs,$(ESTIMATE_DESIGN)) \
		+macro_states_file=$(ESTIMATE_DIR)/states.txt > $(ESTIMATE_DIR)/sim.log 2>&1 || status=$$?; \
	tail -n 5 $(ESTIMATE_DIR)/sim.log; test $$status -eq 0
	python3 scripts/power_estimate.py $(ESTIMATE_ARGS) 2>&1 | tee $(ESTIMATE_DIR)/estimate.log

# Each bad input must fail with its own message: a state left out of the counts, an enable at x in the window,
# and a run whose macro rows do not add to its macro figure. The good pair beside them must pass.
ESTIMATE_BAD = tests/cases/power_estimate_bad
estimate_bad = status=0; python3 scripts/power_estimate.py --log $(ESTIMATE_BAD)/sim.log --states $(ESTIMATE_BAD)/$(1) \
	$(addprefix --liberty ,$(SRAM_TYPICAL)) --power-run $(ESTIMATE_BAD)/$(2) --limit-mw $(POWER_LIMIT_MW) \
	> $(POWER_DIR)/estimate_bad.log 2>&1 || status=$$?; cat $(POWER_DIR)/estimate_bad.log; \
	test $$status -eq $(3) && grep -q '$(4)' $(POWER_DIR)/estimate_bad.log

power-estimate-bad:
	@mkdir -p $(POWER_DIR)
	$(call estimate_bad,states.txt,run_good,0,^PASS power_estimate)
	$(call estimate_bad,states_state_missing.txt,run_good,1,^FAIL .*does not start with the counter)
	$(call estimate_bad,states_unknown.txt,run_good,1,^FAIL u_cap0.u_macro_lower: an enable is x or z)
	$(call estimate_bad,states.txt,run_sum,1,^FAIL the 10 macros. rows add to)
