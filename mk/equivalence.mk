# EQUIVALENCE TO RELEASE 2.0, UNIT BY UNIT
# Every unit and wrapper of the derivative that keeps release 2.0's registers is synthesized from rtl/ and
# proved equal to the same unit of release 2.0's RTL (from its release commit's tree), from any power-up state
# of the derivative, with macros compared at their pins. Units with an added register stage or other macros
# are held to release 2.0 by the side-by-side run instead, and are listed with their reason in the record.
# EQ_R20_UNITS is found from the RTL of the newest main: make equivalence-r20-survey tries every module.
# pte_envelope, pte_detector, pte_regif, pte_measure and pte_align have added register stages (pte_detector also
# a threshold write strobe from pte_regif), and pte_sram_512x32 and pte_sram_512x64, with the top that holds
# them, other macros.
EQ_R20_UNITS ?= pte_sample_in pte_divider pte_record pte_chain pte_sram_256x32 pte_clock_gate pte_sync pte_reset_sync
EQ_R20 = build/r4/equivalence-r20

# Inputs that a derivative unit adds, tied as the block ties them in functional mode, which the proofs hold:
# the clock gates' reset term comes from the reset synchronizer's second stage ahead of the test-mode bypass,
# and with test_mode at 0 that is the synchronized reset itself.
EQ_R20_TIES ?= rst_gate_n=rst_n
export EQ_UNIT_TIES = $(EQ_R20_TIES)
EQ_R20_RTL ?= $(RTL_FILES)
EQ_R20_OLD = $(addprefix $(R20)/rtl/,$(notdir $(shell python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/graupel_pte_r2.json)))

# proofs FOLDER NEW_FILES UNITS: one proof a unit, all run, then the count
define proofs
	mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/new.txt
	printf '%s\n' $(EQ_R20_OLD) > $(1)/old.txt
	proved=0; other=0; \
	for unit in $(3); do \
		status=0; $(EQ_UNIT_RUN) $$unit $(1)/$$unit $(1)/new.txt $(1)/old.txt || status=$$?; \
		if [ $$status -eq 0 ]; then proved=$$((proved + 1)); else other=$$((other + 1)); fi; \
	done; \
	echo "equivalence to release 2.0: $$proved of $(words $(3)) units proved equal, $$other not"; \
	test $$other -eq 0
endef

.PHONY: equivalence-r20 equivalence-r20-bad equivalence-r20-survey
equivalence-r20: $(R20_TREE)
	$(call proofs,$(EQ_R20),$(EQ_R20_RTL),$(EQ_R20_UNITS))

# Every module of the derivative, for finding EQ_R20_UNITS; it fails while any module is not proved.
EQ_R20_ALL = $(basename $(notdir $(filter-out rtl/graupel_pair.sv,$(EQ_R20_RTL))))
equivalence-r20-survey: $(R20_TREE)
	$(call proofs,$(EQ_R20)/survey,$(EQ_R20_RTL),$(EQ_R20_ALL))

# The ring writer taking the ring as full one record early must fail the proof of pte_record.
EQ_R20_BAD_PATCH = tests/cases/ring_full_early.patch
EQ_R20_BAD_UNIT = pte_record
equivalence-r20-bad: $(R20_TREE)
	rm -rf $(EQ_R20)/bad-src
	mkdir -p $(EQ_R20)/bad-src
	cp -r rtl $(EQ_R20)/bad-src/
	patch -d $(EQ_R20)/bad-src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(EQ_R20_BAD_PATCH)
	printf '%s\n' $(addprefix $(EQ_R20)/bad-src/,$(EQ_R20_RTL)) > $(EQ_R20)/bad-new.txt
	printf '%s\n' $(EQ_R20_OLD) > $(EQ_R20)/bad-old.txt
	status=0; $(EQ_UNIT_RUN) $(EQ_R20_BAD_UNIT) $(EQ_R20)/bad $(EQ_R20)/bad-new.txt $(EQ_R20)/bad-old.txt \
		|| status=$$?; test $$status -eq 1
