# RELEASE RUN
# make signoff builds release 1.3's layout on the way, since it is the start of release 2.0's frozen check,
# then signs off the handed-off releases 2.0 and 3.0 and release 4.0 at both levels and runs every own check
# of each with its bad inputs. make signoff-all signs off every release in the order in which they were made.
# Releases 1.0 to 1.3 are built and checked in release 1.3's tree (r13- steps), release 2.0 in its own (r20-
# steps) and release 3.0 in its own (r30- steps), each through that tree's release- targets, and their sign-off
# runs here on this checkout's configurations of them. Release 4.0 is this checkout's own. A failed step stops
# nothing. Each block's run must stay in build/signoff under its configuration's name, since the pair's levels
# check looks for it there.
SIGNOFF_OUT = build/signoff
RELEASE_DIR ?= build/release
r13_steps = $(addprefix r13-,$(1))
RELEASE_1_0_STEPS = $(call r13_steps,graupel_pte views graupel_pair handoff) signoff-graupel_pte signoff-graupel_pair \
	$(call r13_steps,clock-insertion clock-insertion-bad clock-slew clock-slew-bad pin-checks floorplan-check \
	floorplan-bad gated-flops gated-flops-bad scan-sim scan-sim-bad fourstate fourstate-bad pair-final-bad pair-tm2 \
	pair-tm2-bad pair-flat pair-flat-bad ir-split ir-split-bad fill-bound-pte)
RELEASE_1_1_STEPS = eco1-patch $(call r13_steps,eco1 eco1-pair eco1-handoff) signoff-graupel_pte_eco1 signoff-graupel_pair_eco1 \
	$(call r13_steps,eco1-checks fill-bound-eco1)
RELEASE_1_2_STEPS = $(call r13_steps,eco2 eco2-pair eco2-handoff) signoff-graupel_pte_eco2 signoff-graupel_pair_eco2 \
	$(call r13_steps,eco2-checks)
RELEASE_1_3_STEPS = eco3-patch $(call r13_steps,eco3-sources eco3-sources-bad eco3 eco3-synth eco3-pair eco3-handoff) \
	signoff-graupel_pte_eco3 signoff-graupel_pair_eco3 $(call r13_steps,eco3-checks eco3-masks eco3-masks-bad)
r20_steps = $(addprefix r20-,$(1))
RELEASE_2_0_STEPS = $(call r20_steps,graupel_pte views graupel_pair handoff equivalence-r13 equivalence-r13-bad \
	equivalence-power side-by-side side-by-side-bad side-by-side-droop-bad) signoff-graupel_pte_r2 \
	signoff-graupel_pair_r2 $(call r20_steps,clock-insertion clock-insertion-bad clock-slew clock-slew-bad pin-checks \
	floorplan-check floorplan-bad gated-flops gated-flops-bad scan-sim scan-sim-bad fourstate fourstate-bad \
	spare-distance spare-distance-bad pair-final-bad pair-tm2 pair-tm2-bad pair-flat pair-flat-bad ir-split \
	ir-split-bad fill-bound-pte fill-bound-bad)
r30_steps = $(addprefix r30-,$(1))
RELEASE_3_0_STEPS = $(call r30_steps,graupel_pte views graupel_pair handoff equivalence-r20 equivalence-r20-bad \
	side-by-side side-by-side-bad side-by-side-droop-bad side-by-side-half-bad side-by-side-late side-by-side-cases \
	side-by-side-cases-bad side-by-side-cases-history-bad bench-lanes bench-lanes-bad bench-take-late \
	bench-take-late-bad) signoff-graupel_pte_f150 signoff-graupel_pair_f150 \
	$(call r30_steps,clock-insertion clock-insertion-bad clock-slew clock-slew-bad pin-checks floorplan-check \
	floorplan-bad gated-flops gated-flops-bad scan-sim scan-sim-bad fourstate fourstate-bad spare-distance \
	spare-distance-bad pair-final-bad pair-tm2 pair-tm2-bad pair-flat pair-flat-bad ir-split ir-split-bad \
	fill-bound-pte fill-bound-bad power-estimate power-estimate-bad)
RELEASE_4_0_STEPS = graupel_pte views graupel_pair handoff signoff-graupel_pte_r4 signoff-graupel_pair_r4 \
	clock-insertion clock-insertion-bad clock-slew clock-slew-bad pin-checks floorplan-check floorplan-bad \
	gated-flops gated-flops-bad scan-sim scan-sim-bad fourstate fourstate-bad spare-distance spare-distance-bad \
	pair-final-bad pair-tm2 pair-tm2-bad pair-flat pair-flat-bad ir-split ir-split-bad fill-bound-pte \
	fill-bound-bad power-estimate power-estimate-bad rtl-check rtl-check-bad survivors survivors-bad \
	survivor-proofs survivor-proofs-bad survivor-bounded survivor-bounded-bad bench-parts bench-parts-bad \
	bench-lanes bench-lanes-bad bench-take-late bench-take-late-bad pair-ir-margins pair-ir-margins-bad
R13_LAYOUT_STEPS = $(call r13_steps,graupel_pte eco1-layout eco2-layout eco3-sources eco3)
SIGNOFF_STEPS = $(R13_LAYOUT_STEPS) $(RELEASE_2_0_STEPS) $(RELEASE_3_0_STEPS) $(RELEASE_4_0_STEPS)
SIGNOFF_ALL_STEPS = $(RELEASE_1_0_STEPS) $(RELEASE_1_1_STEPS) $(RELEASE_1_2_STEPS) $(RELEASE_1_3_STEPS) \
	$(RELEASE_2_0_STEPS) $(RELEASE_3_0_STEPS) $(RELEASE_4_0_STEPS)

# Each step runs in a make of its own with its own log, and a summary gives its result, time, largest
# process and verdict, in RUN_DIR.
RUN_DIR = $(RELEASE_DIR)
define release_run
	@mkdir -p $(RUN_DIR)/logs
	@rm -f $(RUN_DIR)/summary.txt
	@start=$$(date +%s); failed=0; failed_steps=; \
	for step in $(1); do \
		log=$(RUN_DIR)/logs/$$step.log; \
		echo "$$(date +%H:%M:%S) $$step"; \
		status=0; /usr/bin/time -f '%e %M' -o $$log.time \
			$(MAKE) --no-print-directory release-$$step > $$log 2>&1 || status=$$?; \
		read seconds kilobytes < <(tail -n 1 $$log.time); \
		verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log | tail -n 1 | cut -d' ' -f2 || true); \
		result=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
		[ $$status -eq 0 ] || { failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; }; \
		awk -v step=$$step -v result=$$result -v seconds="$$seconds" -v kilobytes="$$kilobytes" -v verdict="$$verdict" \
			'BEGIN { printf "%-26s %-5s %8.1f %9.2f  %s\n", step, result, seconds / 60, kilobytes / 1048576, \
			verdict == "" ? "" : "SIGNOFF " verdict }' >> $(RUN_DIR)/summary.txt; \
	done; \
	echo; \
	printf '%-26s %-5s %8s %9s  %s\n' step result minutes "RSS GB" verdict; \
	cat $(RUN_DIR)/summary.txt; \
	for level in $(patsubst signoff-%,%,$(filter signoff-%,$(1))); do \
		echo; echo "$$level, failing checks and items:"; \
		grep -E '^(FAIL|ERROR) +[a-z]|^ +(fail|error) |^SIGNOFF ' $(RUN_DIR)/logs/signoff-$$level.log 2> /dev/null \
			|| echo "  no sign-off output"; \
	done; \
	for step in $$failed_steps; do \
		case $$step in signoff-*) continue;; esac; \
		echo; echo "$$step, end of $(RUN_DIR)/logs/$$step.log:"; \
		tail -n 8 $(RUN_DIR)/logs/$$step.log | sed 's/^/  /'; \
	done; \
	echo; \
	echo "make $@: $$(grep -c . $(RUN_DIR)/summary.txt) steps, $$failed failed, $$((($$(date +%s) - start) / 60)) minutes"; \
	test $$failed -eq 0
endef

.PHONY: signoff signoff-all signoff-earlier signoff-head handoff ir-split ir-split-bad
signoff:
ifeq ($(SIGNOFF_LANES),1)
	$(call release_run,$(SIGNOFF_STEPS))
else
	@mkdir -p $(RELEASE_DIR)
	$(MAKE) --no-print-directory r13-tree r20-tree r30-tree
	@echo "$$(date +%H:%M:%S) two lanes: releases 2.0 and 3.0 in $(RELEASE_DIR)/earlier.txt, 4.0 in $(RELEASE_DIR)/head.txt"
	@start=$$(date +%s); status=0; \
	$(MAKE) -j1 --no-print-directory signoff-earlier > $(RELEASE_DIR)/earlier.txt 2>&1 & earlier=$$!; \
	$(MAKE) -j1 --no-print-directory signoff-head > $(RELEASE_DIR)/head.txt 2>&1 & head=$$!; \
	wait $$earlier || status=1; wait $$head || status=1; \
	cat $(RELEASE_DIR)/earlier.txt $(RELEASE_DIR)/head.txt; \
	echo; echo "make signoff: two lanes, $$((($$(date +%s) - start) / 60)) minutes"; \
	exit $$status
endif

# The lanes of make signoff. Release 4.0's steps read release 2.0's and 3.0's trees but none of their builds,
# so they run beside the earlier releases' steps once the trees are made. SIGNOFF_LANES=1 runs every step in
# one lane, in the order of SIGNOFF_STEPS.
SIGNOFF_LANES ?= 2
signoff-earlier: RUN_DIR = $(RELEASE_DIR)/earlier
signoff-earlier:
	$(call release_run,$(R13_LAYOUT_STEPS) $(RELEASE_2_0_STEPS) $(RELEASE_3_0_STEPS))

signoff-head: RUN_DIR = $(RELEASE_DIR)/head
signoff-head:
	$(call release_run,$(RELEASE_4_0_STEPS))

signoff-all:
	$(call release_run,$(SIGNOFF_ALL_STEPS))

# RELEASES 1.0 TO 3.0
release-r13-%: $(R13_TREE)
	$(R13_MAKE) release-$*

# ECO 1's patches must apply exactly to release 1.0's RTL and bench in release 1.3's tree, and ECO 3's after
# them, to a copy of their own.
release-eco1-patch release-eco3-patch: release-%-patch: $(R13_TREE)
	$(R13_MAKE) $*-source
release-r20-%: $(R20_TREE)
	$(R20_MAKE) release-$*
release-r30-%: $(R30_TREE)
	$(R30_MAKE) release-$*

# BUILD
release-graupel_pte:
	$(MAKE) --no-print-directory gds
release-views:
	$(MAKE) --no-print-directory views
release-graupel_pair:
	$(MAKE) --no-print-directory pair-final pair-gds
release-spare-distance release-spare-distance-bad release-fill-bound-pte release-fill-bound-bad release-rtl-check \
release-rtl-check-bad: release-%:
	$(MAKE) --no-print-directory $*

# SIGN-OFF
# SIGNOFF OPEN exits 0, so a level whose only misses are pending completes its step. SIGNOFF_ARGS=--record
# renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
HANDED_OFF_CONFIGS = graupel_pte_r2 graupel_pair_r2 graupel_pte_f150 graupel_pair_f150 graupel_pte_r4 graupel_pair_r4
RELEASE_CONFIGS = $(HANDED_OFF_CONFIGS)
EARLIER_CONFIGS = graupel_pte graupel_pair graupel_pte_eco1 graupel_pair_eco1 graupel_pte_eco2 graupel_pair_eco2 \
	graupel_pte_eco3 graupel_pair_eco3
$(addprefix release-signoff-,$(RELEASE_CONFIGS) $(EARLIER_CONFIGS)): release-signoff-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(THREADS) $(SIGNOFF_ARGS)

# RELEASE BARS
# After make signoff, each level of the handed-off releases, 2.0, 3.0 and 4.0, is run again against the release
# bars, in a folder of its own, and nothing may be open. RELEASE_BARS may name some of them. make release-all
# does the same for every handed-off release after make signoff-all.
.PHONY: release release-all
RELEASE_BARS ?= $(HANDED_OFF_CONFIGS)
release:
	for config in $(RELEASE_BARS); do \
		signoff run signoff/$$config.toml --release --out $(SIGNOFF_OUT)/$$config-release -j $(THREADS) || exit 1; \
	done

release-all:
	for config in $(EARLIER_CONFIGS) $(HANDED_OFF_CONFIGS); do \
		signoff run signoff/$$config.toml --release --out $(SIGNOFF_OUT)/$$config-release -j $(THREADS) || exit 1; \
	done

# OWN CHECKS
# The pin sides and the chi_ and cho_ match are checked with the placement, which runs them again here.
release-pin-checks:
	rm -f $(BUILD)/3_2_place.checked
	$(MAKE) --no-print-directory place
release-floorplan-bad:
	$(MAKE) --no-print-directory ci-floorplan-bad CI_BUILD=$(RELEASE_DIR)
release-clock-insertion release-clock-insertion-bad release-clock-slew release-clock-slew-bad release-floorplan-check release-pair-final-bad \
release-pair-tm2 release-pair-tm2-bad release-pair-flat release-pair-flat-bad release-ir-split release-ir-split-bad \
release-handoff release-bench-lanes release-bench-lanes-bad release-bench-take-late release-bench-take-late-bad \
release-pair-ir-margins release-pair-ir-margins-bad release-survivor-proofs release-survivor-proofs-bad \
release-survivor-bounded release-survivor-bounded-bad: release-%:
	$(MAKE) --no-print-directory $*
# The survivor cases and the locked benches' runs on both releases' RTL run four at a time.
release-survivors release-survivors-bad release-bench-parts release-bench-parts-bad: release-%:
	$(MAKE) --no-print-directory -j4 $* SURV_THREADS=1

# The estimate reads release 4.0's own sign-off run of this release run.
release-power-estimate:
	$(MAKE) --no-print-directory power-estimate POWER_RUN=$(SIGNOFF_OUT)/graupel_pte_r4 POWER_DIR=$(RELEASE_DIR)/power
release-power-estimate-bad:
	$(MAKE) --no-print-directory power-estimate-bad POWER_DIR=$(RELEASE_DIR)/power
release-gated-flops release-gated-flops-bad release-scan-sim release-scan-sim-bad release-fourstate \
release-fourstate-bad: release-%:
	$(MAKE) --no-print-directory $* CHECKS_DIR=$(RELEASE_DIR)/checks

# STATIC DROP SPLIT
# Each level's drop from its own sign-off run, against its share in its limits file. The shares may add up
# to the 3% allowed on each rail and no more.
IR_LIMIT_PCT = 3.0
ir_split = python3 scripts/ir_split.py --limit $(IR_LIMIT_PCT) \
	--level graupel_pte signoff/graupel_pte_r4.limits.toml $(1)/graupel_pte$(2) \
	--level graupel_pair signoff/graupel_pair_r4.limits.toml $(1)/graupel_pair$(2)
ir-split:
	$(call ir_split,$(SIGNOFF_OUT),_r4/report.json)

# The split must fail on a block over its share and on a run without the figure.
ir-split-bad:
	@mkdir -p $(RELEASE_DIR)
	status=0; $(call ir_split,tests/cases/ir_split_bad,.json) > $(RELEASE_DIR)/ir_split_bad.log 2>&1 || status=$$?; \
	cat $(RELEASE_DIR)/ir_split_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL graupel_pte .* 2.620%' $(RELEASE_DIR)/ir_split_bad.log \
		&& grep -q '^FAIL graupel_pair .*no figure' $(RELEASE_DIR)/ir_split_bad.log

# HAND-OFF VIEWS
# Collected from the routed databases of both levels. The block's parasitics are its corner extractions, as
# sign-off extracts it. The constraints are written by the layout tool from each mode over the routed clock
# trees at the slow corner, so they need none of the project's sourced files.
HANDOFF = build/r4/handoff
HANDOFF_FILES = $(addprefix $(HANDOFF)/, graupel_pte.gds graupel_pte.lef graupel_pte.v \
	$(foreach c,$(VIEW_CORNERS),graupel_pte_$(c).lib graupel_pte_$(c).spef) graupel_pte.func.sdc graupel_pte.shift.sdc \
	graupel_pair.gds graupel_pair.v graupel_pair.func.sdc graupel_pair.shift.sdc)
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $^) > $(@F)
	ls -l $^

# COMMITTED VIEWS
# The abstract, the Liberty views and both levels' constraints are also kept in views/. Each copy starts with
# a line that names its make target and the last commit that changed the sources it is built from, in place of
# the layout tool's own first line. Sign-off's rebuilt check holds the committed files equal to these, and
# make views-commit copies them over.
VIEW_SOURCES = rtl constraints flow scripts tools designs Makefile mk
SOURCE_COMMIT := $(shell git log -1 --format=%h -- $(VIEW_SOURCES) 2> /dev/null || echo unknown)$(shell \
	git status --porcelain -- $(VIEW_SOURCES) 2> /dev/null | grep -q . && echo +changes)
COMMITTED_NAMES = graupel_pte.lef $(foreach c,$(VIEW_CORNERS),graupel_pte_$(c).lib) \
	graupel_pte.func.sdc graupel_pte.shift.sdc graupel_pair.func.sdc graupel_pair.shift.sdc
COMMITTED_VIEWS = $(addprefix $(HANDOFF)/views/,$(COMMITTED_NAMES))
handoff: $(HANDOFF)/SHA256SUMS $(COMMITTED_VIEWS)

$(HANDOFF)/views/%.lib: $(HANDOFF)/%.lib
	@mkdir -p $(@D)
	{ echo '/* $*.lib built by make handoff from the sources of commit $(SOURCE_COMMIT) */'; \
		grep -v '^/\* generated-by: ' $<; } > $@
$(HANDOFF)/views/%: $(HANDOFF)/%
	@mkdir -p $(@D)
	{ echo '# $* built by make handoff from the sources of commit $(SOURCE_COMMIT)'; grep -v '^# generated-by: ' $<; } > $@

.PHONY: views-commit
views-commit: $(COMMITTED_VIEWS)
	@mkdir -p views/r4
	cp $^ views/r4/
	@ls -l views/r4

$(HANDOFF)/graupel_pte.gds: $(PTE_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/graupel_pte.lef: $(PTE_VIEWS)/graupel_pte.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/graupel_pte_%.lib: $(PTE_VIEWS)/graupel_pte_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/graupel_pte.v: $(VIEW_DB)
	@mkdir -p $(@D)
	cp $(PTE_NETLIST) $@
$(HANDOFF)/graupel_pte_%.spef: $(PTE_BUILD)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/graupel_pte.%.sdc: constraints/graupel_pte.%.sdc $(PTE_BUILD)/parasitics/slow.spef scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_DB=$(VIEW_DB) \
		HANDOFF_SPEF=$(PTE_BUILD)/parasitics/slow.spef HANDOFF_SDC=$< HANDOFF_OUT=$@ \
		$(PNR) scripts/handoff_sdc.tcl > $(HANDOFF)/$(@F).log 2>&1 || { tail -20 $(HANDOFF)/$(@F).log; false; }
	grep -q '^create_clock -name clk_core ' $@

$(HANDOFF)/graupel_pair.gds: $(PAIR_BUILD)/5_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/graupel_pair.v: $(PAIR_BUILD)/5_final.checked
	@mkdir -p $(@D)
	cp $(PAIR_BUILD)/5_final.v $@
$(HANDOFF)/graupel_pair.%.sdc: constraints/graupel_pair.%.sdc $(PAIR_BUILD)/5_final.checked scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(PAIR_LEF)" HANDOFF_LIBS="$(call pair_libs,slow)" \
		HANDOFF_DB=$(PAIR_BUILD)/5_final.odb HANDOFF_SPEF=$(PAIR_BUILD)/5_final.spef HANDOFF_SDC=$< HANDOFF_OUT=$@ \
		$(PNR) scripts/handoff_sdc.tcl > $(HANDOFF)/$(@F).log 2>&1 || { tail -20 $(HANDOFF)/$(@F).log; false; }
	grep -q '^create_clock -name clk_core ' $@
