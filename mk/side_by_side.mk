# SIDE-BY-SIDE SIMULATION AGAINST RELEASE 2.0
# The derivative's RTL runs beside release 2.0's RTL (from its release commit's tree) in one simulation, on the
# locked bench's runs and on random pulse trains spaced just beyond the slower engine, at clk_core 6.666 ns for
# both. Record words and chain words are compared in order for every pulse that finds both engines idle. The
# bad runs apply a patch to a copy of rtl/ (SIDE_RTL) and pass only when a run reports a difference.
include tools/side_by_side.mk

SIDE = build/r4/sidebyside
SIDE_RTL ?= rtl
SIDE_SEEDS ?= 1 2 3 4 5 6
SIDE_BAD_PATCH ?= tests/cases/rescan_stops_early_f150.patch
SIDE_DROOP_PATCH = tests/cases/droop_off_by_one_f150.patch
SIDE_HALF_PATCH = tests/cases/capture_wrong_half.patch
SIDE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIDE_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
	RM_IHPSG13_1P_512x64_c2_bm_bist
SIDE_MODELS = $(SIDE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIDE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIDE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,$(SIDE_MACROS),$(call view,verilog/$(m).v))
SIDE_ENV = SIDE_BUILD='$(SIDE_BUILD)' SIDE_RUN='$(SIDE_RUN)' SIDE_MODELS='$(SIDE_MODELS)' SIDE_SEEDS='$(SIDE_SEEDS)' \
	SIDE_OLD_RTL=$(R20)/rtl

.PHONY: side-by-side side-by-side-bad side-by-side-droop-bad side-by-side-half-bad side-by-side-late
side-by-side: $(R20_TREE)
	mkdir -p $(SIDE)
	$(SIDE_ENV) tclsh tests/sidebyside/run.tcl $(SIDE)/match $(SIDE_RTL) match 2>&1 | tee $(SIDE)/match.log

# side_bad NAME PATCH [MODE]: the runs on a patched copy of rtl/, which must differ unless MODE says match
define side_bad
	test -f $(2) || { echo "side-by-side: no patch $(2)"; false; }
	rm -rf $(SIDE)/$(1)-src
	mkdir -p $(SIDE)/$(1)-src/rtl
	cp $(SIDE_RTL)/*.sv $(SIDE)/$(1)-src/rtl/
	patch -d $(SIDE)/$(1)-src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(2)
	$(SIDE_ENV) tclsh tests/sidebyside/run.tcl $(SIDE)/$(1) $(SIDE)/$(1)-src/rtl $(or $(3),mismatch) 2>&1 \
		| tee $(SIDE)/$(1).log
endef

side-by-side-bad: $(R20_TREE)
	$(call side_bad,bad,$(SIDE_BAD_PATCH))

side-by-side-droop-bad: $(R20_TREE)
	$(call side_bad,droop-bad,$(SIDE_DROOP_PATCH))

side-by-side-half-bad: $(R20_TREE)
	$(call side_bad,half-bad,$(SIDE_HALF_PATCH))

# An engine that holds each take back 16 clocks moves every record in time and changes nothing else, so the
# run must still match: it shows that the comparison does not lean on release 2.0's engine time.
SIDE_LATE_PATCH = tests/cases/engine_late.patch
side-by-side-late: $(R20_TREE)
	$(call side_bad,late,$(SIDE_LATE_PATCH),match)

# CASES AT THE ENGINE RELEASE
# The derivative alone, on the project's own cases (tests/cases/engine_release.cases): a pulse judged one
# period before, at and after the engine's release of a buffer, busy bits and ring status read around that
# release, and reads of a slot while it is rewritten, each against the rules of the interface note.
SIDE_CASES = tests/cases/engine_release.cases
.PHONY: side-by-side-cases
side-by-side-cases:
	mkdir -p $(SIDE)
	$(SIDE_ENV) tclsh tests/sidebyside/cases.tcl $(SIDE)/cases $(SIDE_RTL) $(SIDE_CASES) 2>&1 | tee $(SIDE)/cases.log

# cases_bad NAME PATCH CASE: the cases on a patched copy of rtl/, which must fail CASE
define cases_bad
	rm -rf $(SIDE)/$(1)-src
	mkdir -p $(SIDE)/$(1)-src/rtl
	cp $(SIDE_RTL)/*.sv $(SIDE)/$(1)-src/rtl/
	patch -d $(SIDE)/$(1)-src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(2)
	status=0; $(SIDE_ENV) tclsh tests/sidebyside/cases.tcl $(SIDE)/$(1) $(SIDE)/$(1)-src/rtl $(SIDE_CASES) \
		> $(SIDE)/$(1).log 2>&1 || status=$$?; \
	cat $(SIDE)/$(1).log; \
	test $$status -ne 0 && grep -q '^FAIL $(3) ' $(SIDE)/$(1).log
endef

# A detector that takes the due buffer as free in the clock of the engine's release, while STATUS still shows
# it busy, must fail the case at the release.
SIDE_CASES_BAD_PATCH = tests/cases/free_in_release_clock.patch
.PHONY: side-by-side-cases-bad
side-by-side-cases-bad:
	$(call cases_bad,cases-bad,$(SIDE_CASES_BAD_PATCH),drop_at)

# A detector that counts the pair of the release clock as history must fail the case one clock after it.
SIDE_CASES_HISTORY_PATCH = tests/cases/history_in_release_clock.patch
.PHONY: side-by-side-cases-history-bad
side-by-side-cases-history-bad:
	$(call cases_bad,cases-history-bad,$(SIDE_CASES_HISTORY_PATCH),history_after)
