# LOCKED BENCHES ON BOTH RELEASES' RTL
# The benches of tb/ run the design files' runs, and the checks taken in at the lock change are parts of those
# runs, after their first part (tests/bench/runs.tcl). bench-parts runs every run of both benches on release
# 2.0's RTL at 8.0 ns and on rtl/ at 6.666 ns, at both levels, and passes only when all pass. bench-parts-bad
# applies each control patch and runs the tests named for it, and passes only when every one fails, with the
# given word in the first error where one is named. They are the part aimed at the patch, alone, and the run that
# holds it, or for drop_free_buffer the runs whose gaps leave the engine busy when a pulse opens. The window patch
# changes registers that release 2.0 does not have, so it runs on rtl/ alone. The simulator commands are those
# of the survivor runs (tools/survivors.mk).
BENCH = build/bench
BENCH_LEVELS = r20-pte r20-pair r4-pte r4-pair
BENCH_TB = tb
BENCH_ENV = SURV_BUILD='$(SURV_BUILD)' SURV_RUN='$(SURV_RUN)' SURV_MODELS='$(SURV_MODELS)'
bench_period = $(if $(filter r20-%,$(1)),8.0,6.666)

# Each control patch with the tests that must catch it (TEST or TEST:WORD), by level
BENCH_CONTROLS_pte = survivor_control_history_kept=core_reset,resets \
	survivor_control_template_abandon=register_reset,crossing \
	read_stale_after_reset=register_reset:returned,crossing \
	survivor_control_ring_bank=ring_reads,chain \
	survivor_window_write=windows,lengths \
	drop_free_buffer=chain,resets
BENCH_CONTROLS_pair = survivor_control_history_kept=history_reset,core_reset \
	survivor_control_template_abandon=register_reset,reg_reset \
	read_stale_after_reset=register_reset:returned,reg_reset \
	survivor_control_ring_bank=ring_reads,stall \
	survivor_window_write=windows,shapes \
	drop_free_buffer=chain
bench_controls = $(foreach c,$(BENCH_CONTROLS_$(lastword $(subst -, ,$(1)))),\
	$(if $(and $(filter r20-%,$(1)),$(filter survivor_window_write=%,$(c))),,$(c)))
bench_tests = $(subst $(bench_comma), ,$(word 2,$(subst =, ,$(filter $(2)=%,$(call bench_controls,$(1))))))
bench_comma := ,

BENCH_GOOD = $(foreach l,$(BENCH_LEVELS),$(BENCH)/$(l)/rtl.result)
BENCH_BAD = $(foreach l,$(BENCH_LEVELS),$(foreach c,$(call bench_controls,$(l)),$(BENCH)/$(l)/$(firstword $(subst =, ,$(c))).result))

# bench_case LEVEL PATCH EXPECT TESTS: one case, its last line kept as the result
define bench_case
	mkdir -p $(@D)
	$(BENCH_ENV) tclsh tests/bench/run.tcl $(@D)/$(2) $(call surv_rtl,$(1)) $(BENCH_TB) \
		$(if $(filter none,$(2)),none,tests/cases/$(2).patch) $(call surv_design,$(1)) \
		$(call bench_period,$(1)) $(3) $(4) 2>&1 | tee $(@D)/$(2).log
	tail -n 1 $(@D)/$(2).log > $@
endef

.PHONY: bench-parts bench-parts-bad
bench-parts: $(BENCH_GOOD)
	@for f in $^; do printf '%-28s %s\n' "$$(basename $$(dirname $$f))" "$$(cat $$f)"; done
	@echo "BENCH PARTS: every run of both benches of $(BENCH_TB)/ passes on release 2.0 ($(R20_COMMIT)) at 8.0 ns and on rtl/ of $$(git log -1 --format=%h -- rtl) at 6.666 ns"

bench-parts-bad: $(BENCH_BAD)
	@for f in $^; do printf '%-44s %s\n' "$$(basename $$(dirname $$f))/$$(basename $$f .result)" "$$(cat $$f)"; done
	@echo "BENCH PARTS BAD: each control patch is caught by every test named for it"

$(BENCH)/%/rtl.result: $(R20_TREE) FORCE
	$(call bench_case,$*,none,expect_pass)

$(BENCH)/%.result: $(R20_TREE) FORCE
	$(call bench_case,$(patsubst %/,%,$(dir $*)),$(notdir $*),expect_caught,$(call bench_tests,$(patsubst %/,%,$(dir $*)),$(notdir $*)))
