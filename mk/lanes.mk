# LOCKED BENCH AT ONE AND TWO LANES
# The locked bench of graupel_pte runs on a copy of the RTL whose LANES default is 1 or 2, with or without the
# proposed bench patches from tests/cases. Parts of the registers, chain and resets runs forbid drops but space
# their pulses for the two-lane engine's actual hold time, below its stated one. At one lane the registers run
# needs the first patch, and an engine that holds each take back 18 to 31 clocks needs both. The workload run is left out at one lane, because one lane cannot meet its first
# beat bound of L + 72 clocks. LANES_TRACE=1 adds each run's drops and the engine's longest hold to the log.
include tools/lanes.mk

LANES_DIR = build/r4/lanes
LANES_RTL ?= rtl
LANES_BENCH_PATCHES = tests/cases/bench_lanes1_ring_spacing.patch tests/cases/bench_engine_bound_spacing.patch
LANES_LATE_PATCH = tests/cases/engine_late31.patch
LANES_ONE_RUNS = throughput random lengths registers chain resets crossing counters clipped
LANES_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANES_MODELS = $(LANES_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(LANES_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(LANES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach m,512x32 512x64 256x32 256x64,$(LANES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v)
LANES_ENV = LANES_BUILD='$(LANES_BUILD)' LANES_RUN='$(LANES_RUN)' LANES_MODELS='$(LANES_MODELS)'

# lanes_copy NAME FOLDER FILES PATCHES: a copy of FILES in NAME/FOLDER, with each of PATCHES applied
define lanes_copy
	for patch in $(4); do test -f $$patch || { echo "lanes: no patch $$patch"; exit 1; }; done
	rm -rf $(LANES_DIR)/$(1)/$(2)
	mkdir -p $(LANES_DIR)/$(1)/$(2)
	cp $(3) $(LANES_DIR)/$(1)/$(2)/
	for patch in $(4); do patch -d $(LANES_DIR)/$(1) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; done
endef

# lanes_run NAME RTL BENCH LANES MODE TESTS
define lanes_run
	mkdir -p $(LANES_DIR)/$(1)
	$(LANES_ENV) tclsh tests/lanes/run.tcl $(LANES_DIR)/$(1)/build-$(4) $(2) $(3) $(4) $(5) $(6) 2>&1 \
		| tee $(LANES_DIR)/$(1)/lanes$(4).log
endef

.PHONY: bench-lanes bench-lanes-bad bench-take-late bench-take-late-bad
bench-lanes:
	$(call lanes_copy,fixed,tb,tb/*.sv,$(LANES_BENCH_PATCHES))
	$(call lanes_run,fixed,$(LANES_RTL),$(LANES_DIR)/fixed/tb,1,pass,$(LANES_ONE_RUNS))
	$(call lanes_run,fixed,$(LANES_RTL),$(LANES_DIR)/fixed/tb,2,pass,all)

# The locked bench as it is must fail the registers run at one lane
bench-lanes-bad:
	$(call lanes_run,locked,$(LANES_RTL),tb,1,fail,registers)

bench-take-late:
	$(call lanes_copy,late,rtl,$(LANES_RTL)/*.sv,$(LANES_LATE_PATCH))
	$(call lanes_copy,late,tb,tb/*.sv,$(LANES_BENCH_PATCHES))
	$(call lanes_run,late,$(LANES_DIR)/late/rtl,$(LANES_DIR)/late/tb,2,pass,all)

bench-take-late-bad:
	$(call lanes_copy,late-locked,rtl,$(LANES_RTL)/*.sv,$(LANES_LATE_PATCH))
	$(call lanes_run,late-locked,$(LANES_DIR)/late-locked/rtl,tb,2,fail,registers)
