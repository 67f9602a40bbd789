# LOCKED BENCH AT ONE AND TWO LANES
# The locked bench of graupel_pte runs on a copy of the RTL whose LANES default is 1 or 2. Its scoreboard
# accepts a drop only where the engine may still hold both buffers by its stated hold of 2L/LANES + 88 clocks,
# so the locked spacing of the registers, chain and resets runs stands at either lane count, and with an engine
# that holds each take back 31 clocks. The workload run is left out at one lane, because one lane cannot meet
# its first beat bound of L + 72 clocks. The bad inputs drop a pulse while a buffer is free, which the same runs
# must catch at both lane counts and with the late take. LANES_TRACE=1 adds each run's drops and the engine's
# longest hold to the log.
include tools/lanes.mk

LANES_DIR = build/r4/lanes
LANES_RTL ?= rtl
LANES_TB = tb
LANES_LATE_PATCH = tests/cases/engine_late31.patch
LANES_DROP_PATCH = tests/cases/drop_free_buffer.patch
LANES_DROP_RUNS = registers chain resets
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
	$(call lanes_run,locked,$(LANES_RTL),$(LANES_TB),1,pass,$(LANES_ONE_RUNS))
	$(call lanes_run,locked,$(LANES_RTL),$(LANES_TB),2,pass,all)

bench-lanes-bad:
	$(call lanes_copy,drop,rtl,$(LANES_RTL)/*.sv,$(LANES_DROP_PATCH))
	$(call lanes_run,drop,$(LANES_DIR)/drop/rtl,$(LANES_TB),1,fail,$(LANES_DROP_RUNS))
	$(call lanes_run,drop,$(LANES_DIR)/drop/rtl,$(LANES_TB),2,fail,$(LANES_DROP_RUNS))

bench-take-late:
	$(call lanes_copy,late,rtl,$(LANES_RTL)/*.sv,$(LANES_LATE_PATCH))
	$(call lanes_run,late,$(LANES_DIR)/late/rtl,$(LANES_TB),2,pass,all)

bench-take-late-bad:
	$(call lanes_copy,late-drop,rtl,$(LANES_RTL)/*.sv,$(LANES_LATE_PATCH) $(LANES_DROP_PATCH))
	$(call lanes_run,late-drop,$(LANES_DIR)/late-drop/rtl,$(LANES_TB),2,fail,$(LANES_DROP_RUNS))
