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

# RTL AGAINST RELEASE 3.0
# rtl/ file by file against release 3.0's rtl/ from its tree. A file that differs, is added or is missing must
# be listed with its reason in the physical notes.
RTL_CHECK_DIR ?= build/r4/rtl-check
RTL_CHECK_HEADING = RTL changes since release 3.0
rtl_check = python3 scripts/rtl_check.py --reference $(R30)/rtl --rtl $(1) --notes $(2) \
	--heading '$(RTL_CHECK_HEADING)' --report $(RTL_CHECK_DIR)/$(3).txt

.PHONY: rtl-check rtl-check-bad
rtl-check: $(R30_TREE)
	@mkdir -p $(RTL_CHECK_DIR)
	$(call rtl_check,rtl,doc/physical.rst,rtl_check)

# A copy of rtl/ with one file changed and one added must fail on those two files alone, and the notes
# without the table must fail however equal the RTL is.
RTL_CHECK_PATCH = tests/cases/rtl_check_bad.patch
RTL_CHECK_NOTES_BAD = tests/cases/rtl_notes_no_table.rst
rtl-check-bad: $(R30_TREE)
	rm -rf $(RTL_CHECK_DIR)/bad-src
	mkdir -p $(RTL_CHECK_DIR)/bad-src
	cp -r rtl $(RTL_CHECK_DIR)/bad-src/
	patch -d $(RTL_CHECK_DIR)/bad-src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(RTL_CHECK_PATCH)
	status=0; $(call rtl_check,$(RTL_CHECK_DIR)/bad-src/rtl,doc/physical.rst,rtl_check_bad) > /dev/null \
		|| status=$$?; \
	grep '^FAIL\|^rtl check' $(RTL_CHECK_DIR)/rtl_check_bad.txt; \
	test $$status -eq 1 && test $$(grep -c '^FAIL ' $(RTL_CHECK_DIR)/rtl_check_bad.txt) -eq 2 \
		&& grep -q '^FAIL rtl/pte_sync.sv: changed since release 3.0 and not listed' $(RTL_CHECK_DIR)/rtl_check_bad.txt \
		&& grep -q '^FAIL rtl/pte_sync3.sv: added since release 3.0 and not listed' $(RTL_CHECK_DIR)/rtl_check_bad.txt
	status=0; $(call rtl_check,rtl,$(RTL_CHECK_NOTES_BAD),rtl_check_no_table) > /dev/null || status=$$?; \
	grep '^FAIL\|^rtl check' $(RTL_CHECK_DIR)/rtl_check_no_table.txt; \
	test $$status -eq 1 && grep -q "^FAIL .*: no table under 'RTL changes since release 3.0'" \
		$(RTL_CHECK_DIR)/rtl_check_no_table.txt
