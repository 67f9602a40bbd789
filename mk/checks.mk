CHECKS_DIR ?= build/r4/checks

# GATED-FLOP SHARE
# Flops clocked through a clock gate, against all flops, on the synthesized netlist.
GATED_NETLIST ?= $(BUILD)/1_synth.v
GATED_LEAST_PERCENT = 80

.PHONY: gated-flops gated-flops-bad
gated-flops: $(GATED_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/gated_flops.tcl $(GATED_NETLIST) $(GATED_LEAST_PERCENT) $(LIB_SLOW) 2>&1 \
		| tee $(CHECKS_DIR)/gated_flops.log

# The script must fail on a netlist with three of its ten flops behind a gate.
gated-flops-bad:
	@mkdir -p $(CHECKS_DIR)
	status=0; tclsh scripts/gated_flops.tcl tests/cases/gated_flops_bad.v $(GATED_LEAST_PERCENT) $(LIB_SLOW) \
		> $(CHECKS_DIR)/gated_flops_bad.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/gated_flops_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL gated_share  30.0% of 10 flops' $(CHECKS_DIR)/gated_flops_bad.log

# SCAN SHIFT
# A pattern shifted through every chain of the stitched netlist, in shift mode at 25 MHz. The routed netlist
# is taken once it exists.
include tools/scan_sim.mk
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/3_2_place.v)
SCAN_TIMEOUT = 600
SCAN_RUN = SCAN_SIM='$(SCAN_SIM)' tclsh scripts/scan_shift.tcl -netlist $(SCAN_NETLIST) -liberty '$(LIB_SLOW)' \
	-timeout $(SCAN_TIMEOUT)

.PHONY: scan-sim scan-sim-bad
scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_RUN) -folder $(CHECKS_DIR)/scan 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

# The script's test mode ties the scan enable of one flop in chain 3 low. That chain alone must fail.
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	status=0; $(SCAN_RUN) -folder $(CHECKS_DIR)/scan_bad -break 3 > $(CHECKS_DIR)/scan_shift_bad.log 2>&1 \
		|| status=$$?; \
	cat $(CHECKS_DIR)/scan_shift_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL chain_3 ' $(CHECKS_DIR)/scan_shift_bad.log \
		&& test $$(grep -c '^PASS chain_' $(CHECKS_DIR)/scan_shift_bad.log) -eq 7

# SIGN-OFF ON THE PLACED DESIGN
# The groups that need no routing, run on the placed DEF in place of the final one.
PLACED_GROUPS = size,structure,crossings,equiv,placement,macros,grid

.PHONY: signoff-placed
signoff-placed: $(BUILD)/3_2_place.odb $(BUILD)/1_synth.v
	signoff run signoff/$(TOP)_r4.toml -D build=$(BUILD) -D layout=3_2_place --only $(PLACED_GROUPS) \
		--out $(CHECKS_DIR)/signoff_placed -j $(THREADS)

# FOUR-STATE RESET RUN
# Each level from an unknown start, then the same run with one unknown clock on chi_valid, which must fail.
.PHONY: fourstate fourstate-bad
fourstate:
	@mkdir -p $(CHECKS_DIR)
	for level in graupel_pte graupel_pair; do \
		FOURSTATE_SIM='$(FOURSTATE_SIM)' tclsh tests/fourstate/run.tcl $$level || exit 1; \
	done 2>&1 | tee $(CHECKS_DIR)/fourstate.log

fourstate-bad:
	@mkdir -p $(CHECKS_DIR)
	status=0; FOURSTATE_SIM='$(FOURSTATE_SIM)' tclsh tests/fourstate/run.tcl graupel_pte +inject=chi_valid \
		> $(CHECKS_DIR)/fourstate_bad.log 2>&1 || status=$$?; \
	tail -n 5 $(CHECKS_DIR)/fourstate_bad.log; \
	test $$status -ne 0 && grep -q 'FOURSTATE FAIL' $(CHECKS_DIR)/fourstate_bad.log
