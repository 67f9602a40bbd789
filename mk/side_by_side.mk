# SIDE-BY-SIDE SIMULATION AGAINST RELEASE 1.3
# Release 2.0's RTL runs beside release 1.3's patched RTL in one simulation, on the locked bench's runs and on
# random pulse trains, with every record word, register read and chain beat compared in order. The bad runs
# apply a patch to a copy of rtl/ (SIDE_RTL) and pass only when a run reports a difference.
include tools/side_by_side.mk

SIDE = build/f150/sidebyside
SIDE_RTL ?= rtl
SIDE_SEEDS ?= 1 2 3 4

# Which pulses a burst drops depends on how long the engine takes, so these runs also fail a change that only
# moves records in time.
SIDE_DROP_SEEDS ?= 5 6
SIDE_BAD_PATCH ?= tests/cases/rescan_stops_early.patch
SIDE_DROOP_PATCH = tests/cases/droop_off_by_one.patch
SIDE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIDE_MODELS = $(SIDE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIDE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIDE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,$(MACROS),$(call view,verilog/$(m).v))
SIDE_ENV = SIDE_BUILD='$(SIDE_BUILD)' SIDE_RUN='$(SIDE_RUN)' SIDE_MODELS='$(SIDE_MODELS)' SIDE_SEEDS='$(SIDE_SEEDS)' \
	SIDE_DROP_SEEDS='$(SIDE_DROP_SEEDS)' \
	SIDE_OLD_RTL=$(R13)/build/eco3/src/rtl

.PHONY: side-by-side side-by-side-bad side-by-side-droop-bad
side-by-side:
	$(MAKE) --no-print-directory eco3-source
	mkdir -p $(SIDE)
	$(SIDE_ENV) tclsh tests/sidebyside/run.tcl $(SIDE)/match $(SIDE_RTL) match 2>&1 | tee $(SIDE)/match.log

# side_bad NAME PATCH: the runs on a patched copy of rtl/
define side_bad
	test -f $(2) || { echo "side-by-side: no patch $(2)"; false; }
	$(MAKE) --no-print-directory eco3-source
	rm -rf $(SIDE)/$(1)-src
	mkdir -p $(SIDE)/$(1)-src/rtl
	cp $(SIDE_RTL)/*.sv $(SIDE)/$(1)-src/rtl/
	patch -d $(SIDE)/$(1)-src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(2)
	$(SIDE_ENV) tclsh tests/sidebyside/run.tcl $(SIDE)/$(1) $(SIDE)/$(1)-src/rtl mismatch 2>&1 | tee $(SIDE)/$(1).log
endef

side-by-side-bad:
	$(call side_bad,bad,$(SIDE_BAD_PATCH))

side-by-side-droop-bad:
	$(call side_bad,droop-bad,$(SIDE_DROOP_PATCH))
