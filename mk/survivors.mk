# SURVIVORS OF THE MUTANT RUNS
# Each case builds the design's bench and the survivor bench on a lockstep top, in which a copy of the RTL with
# one patch from tests/cases applied drives the pins and the RTL runs beside it, every output compared in every
# cycle. The six survivor patches change no output, for the reasons in the survivor record, so their cases pass
# when no run finds a difference. The control patches (a guard count that starts at 2, a history count that
# neither a reset nor CAPTURE_ENABLE = 0 clears, and ring reads from the wrong bank) pass only when a run finds
# one. The last two are aimed at the survivor bench's own checks, which run at graupel_pte alone. Release 2.0's
# RTL is taken from its tree, release 4.0's from rtl/, which is release 3.0's.
# The survivors of releases 3.0 and 4.0 that change registers release 2.0 does not have run at release 4.0's
# levels only, on the locked benches of tb/ and the survivor bench. read_used0 never reset and the
# template wrapper's read_pending[1] stuck at 1 change no output. window_write stuck at 1 must be caught by the
# windows part of the locked benches, which release 2.0's benches do not have.
include tools/survivors.mk

SURV = build/survivors
SURV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SURV_MODELS = $(SURV_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SURV_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SURV_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,512x32 512x64 256x32 256x64,$(SURV_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v)
SURV_ENV = SURV_BUILD='$(SURV_BUILD)' SURV_RUN='$(SURV_RUN)' SURV_MODELS='$(SURV_MODELS)'

SURV_PATCHES = ack_meta_reset history_reset guard_fill scan_back_set scan_read read_load
SURV_LEVELS = r20-pte r20-pair r4-pte r4-pair
surv_rtl = $(if $(filter r20-%,$(1)),$(R20)/rtl,rtl)
surv_design = designs/graupel_$(lastword $(subst -, ,$(1)))_$(if $(filter r20-%,$(1)),r2,r4).json

SURV_R4_PATCHES = read_used_reset template_pending
SURV_R4_LEVELS = r4-pte r4-pair

SURV_GOOD = $(foreach l,$(SURV_LEVELS),$(SURV)/$(l)/rtl.result)
SURV_BAD = $(foreach l,$(SURV_LEVELS),$(foreach p,$(SURV_PATCHES) control_guard_start,$(SURV)/$(l)/$(p).result)) \
	$(foreach l,$(filter %-pte,$(SURV_LEVELS)),$(foreach p,control_history_kept control_ring_bank,$(SURV)/$(l)/$(p).result)) \
	$(foreach l,$(SURV_R4_LEVELS),$(foreach p,$(SURV_R4_PATCHES) window_write,$(SURV)/$(l)/$(p).result))

# surv_case LEVEL PATCH EXPECT [BENCHES]: one lockstep case, its last line kept as the result
define surv_case
	mkdir -p $(@D)
	$(SURV_ENV) tclsh tests/survivors/run.tcl $(@D)/$(2) $(call surv_rtl,$(1)) \
		$(if $(filter none,$(2)),none,tests/cases/survivor_$(2).patch) $(call surv_design,$(1)) $(3) $(4) \
		2>&1 | tee $(@D)/$(2).log
	tail -n 1 $(@D)/$(2).log > $@
endef

.PHONY: survivors survivors-bad
survivors: $(SURV_GOOD)
	@echo "SURVIVORS: $(words $^) lockstep cases of the RTL against itself passed, on release 2.0 ($(R20_COMMIT)) and release 4.0 (rtl/ of $$(git log -1 --format=%h -- rtl))"

survivors-bad: $(SURV_BAD)
	@for f in $^; do printf '%-44s %s\n' "$$(basename $$(dirname $$f))/$$(basename $$f .result)" "$$(cat $$f)"; done
	@echo "SURVIVORS BAD: $(words $(SURV_PATCHES)) survivor patches change no output at $(words $(SURV_LEVELS)) levels and $(words $(SURV_R4_PATCHES)) at release 4.0's $(words $(SURV_R4_LEVELS)), window_write is caught by the locked benches, and the control patches are caught"

$(SURV)/%/rtl.result: $(R20_TREE) FORCE
	$(call surv_case,$*,none,expect_match)

$(SURV)/%/control_guard_start.result: $(R20_TREE) FORCE
	$(call surv_case,$*,control_guard_start,expect_difference)

$(SURV)/%/control_history_kept.result: $(R20_TREE) FORCE
	$(call surv_case,$*,control_history_kept,expect_difference)

$(SURV)/%/control_ring_bank.result: $(R20_TREE) FORCE
	$(call surv_case,$*,control_ring_bank,expect_difference)

$(SURV)/%/read_used_reset.result: $(R20_TREE) FORCE
	$(call surv_case,$*,read_used_reset,expect_match,locked)

$(SURV)/%/template_pending.result: $(R20_TREE) FORCE
	$(call surv_case,$*,template_pending,expect_match,locked)

$(SURV)/%/window_write.result: $(R20_TREE) FORCE
	$(call surv_case,$*,window_write,expect_difference,locked)

$(SURV)/%.result: $(R20_TREE) FORCE
	$(call surv_case,$(patsubst %/,%,$(dir $*)),$(notdir $*),expect_match)

# SURVIVOR PROOFS
# Each survivor that the equivalence tool can express is proved equal to the RTL from reset, at the unit that
# holds it. The unit sits behind the block's core reset synchronizer in functional mode, with scan_en low, and
# the detector's CAPTURE_ENABLE is held low while rst_n is, as the register block's reset clears it. The control
# patches change outputs of the same unit and must be found different. The survivors that the tool cannot
# express are argued in the survivor record of release 4.0.
SURV_PROOF_DIR = build/r4/survivor-proofs
SURV_PROOFS = read_used_reset history_reset
SURV_PROOF_CONTROLS = control_history_kept control_guard_start
surv_proof_unit = $(if $(filter read_used_reset scan_back_set scan_read,$(1)),pte_measure,pte_detector)
surv_proof_ties = scan_en=1'b0$(if $(filter pte_detector,$(call surv_proof_unit,$(1))), cfg_capture_enable=cfg_capture_enable&rst_n)

# surv_proof NAME EXPECTED_EXIT: one proof, its verdict kept as the result
define surv_proof
	mkdir -p $(SURV_PROOF_DIR)
	status=0; $(SURV_PROOF) $(SURV_PROOF_DIR)/$(1) $(call surv_proof_unit,$(1)) tests/cases/survivor_$(1).patch \
		resets=rst_core_n sync=clk:1\'b0 "ties=$(call surv_proof_ties,$(1))" > $(SURV_PROOF_DIR)/$(1).log 2>&1 \
		|| status=$$?; \
	cat $(SURV_PROOF_DIR)/$(1).log; \
	head -n 1 $(SURV_PROOF_DIR)/$(1).log | cut -c 1-160 > $@; \
	test $$status -eq $(2)
endef

.PHONY: survivor-proofs survivor-proofs-bad
survivor-proofs: $(foreach p,$(SURV_PROOFS),$(SURV_PROOF_DIR)/$(p).result)
	@for f in $^; do cat $$f; done
	@echo "SURVIVOR PROOFS: $(words $^) survivors proved equal to rtl/ of $$(git log -1 --format=%h -- rtl) from reset"

survivor-proofs-bad: $(foreach p,$(SURV_PROOF_CONTROLS),$(SURV_PROOF_DIR)/$(p).result)
	@for f in $^; do cat $$f; done
	@echo "SURVIVOR PROOFS BAD: $(words $^) control patches found different"

$(addprefix $(SURV_PROOF_DIR)/,$(addsuffix .result,$(SURV_PROOFS))): $(SURV_PROOF_DIR)/%.result: FORCE
	$(call surv_proof,$*,0)

$(addprefix $(SURV_PROOF_DIR)/,$(addsuffix .result,$(SURV_PROOF_CONTROLS))): $(SURV_PROOF_DIR)/%.result: FORCE
	$(call surv_proof,$*,1)

# SURVIVOR BOUNDED CHECKS
# Where the equivalence tool finds no relation, the open formal tools check the same wrappers to a fixed depth from
# reset: a miter of the RTL and the patched copy, the clock toggling in every step and the other inputs changing
# while it is low, with the registers that have no reset starting at 0 in both copies. A pass says no output
# differs within SURV_BOUNDED_DEPTH steps (two to a clock cycle, the first five under reset), and no more.
SURV_BOUNDED_DIR = build/r4/survivor-bounded
SURV_BOUNDED = guard_fill
SURV_BOUNDED_CONTROLS = control_guard_start
SURV_BOUNDED_DEPTH ?= 26

# surv_bounded NAME EXPECTED_EXIT: one bounded check, its verdict kept as the result
define surv_bounded
	mkdir -p $(SURV_BOUNDED_DIR)
	$(SURV_PROOF) $(SURV_BOUNDED_DIR)/$(1) $(call surv_proof_unit,$(1)) tests/cases/survivor_$(1).patch \
		resets=rst_core_n sync=clk:1\'b0 "ties=$(call surv_proof_ties,$(1))" until=wrapper
	status=0; python3 scripts/survivor_bounded.py $(SURV_BOUNDED_DIR)/$(1) --depth $(SURV_BOUNDED_DEPTH) \
		> $(SURV_BOUNDED_DIR)/$(1).log 2>&1 || status=$$?; \
	cat $(SURV_BOUNDED_DIR)/$(1).log; \
	sed -e 's/^/$(1): /' $(SURV_BOUNDED_DIR)/$(1).log | head -n 1 > $@; \
	test $$status -eq $(2)
endef

.PHONY: survivor-bounded survivor-bounded-bad
survivor-bounded: $(foreach p,$(SURV_BOUNDED),$(SURV_BOUNDED_DIR)/$(p).result)
	@for f in $^; do cat $$f; done
	@echo "SURVIVOR BOUNDED: $(words $^) survivors equal to rtl/ of $$(git log -1 --format=%h -- rtl) for $(SURV_BOUNDED_DEPTH) steps from reset"

survivor-bounded-bad: $(foreach p,$(SURV_BOUNDED_CONTROLS),$(SURV_BOUNDED_DIR)/$(p).result)
	@for f in $^; do cat $$f; done
	@echo "SURVIVOR BOUNDED BAD: $(words $^) control patches found different"

$(addprefix $(SURV_BOUNDED_DIR)/,$(addsuffix .result,$(SURV_BOUNDED))): $(SURV_BOUNDED_DIR)/%.result: FORCE
	$(call surv_bounded,$*,0)

$(addprefix $(SURV_BOUNDED_DIR)/,$(addsuffix .result,$(SURV_BOUNDED_CONTROLS))): $(SURV_BOUNDED_DIR)/%.result: FORCE
	$(call surv_bounded,$*,1)
