CHECKS_DIR ?= build/checks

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
