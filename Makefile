SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan grid gplace place cts groute route eco final gds image counts early clean FORCE

include tools/tools.mk

TOP = graupel_pte
LANES ?= 2
BUILD ?= build/r4/$(TOP)
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs

# The die is the chip's slot, fixed
DIE_SIZE ?= 1620.00 810.00
# The arrangement of the west macros, empty for the settings' own
FLOORPLAN_ARRANGEMENT ?=

DESIGN_JSON = $(firstword $(wildcard designs/$(TOP)_r4.json designs/graupel_pair_r4.json))
RTL_FILES ?= $(sort $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(DESIGN_JSON) 2>/dev/null || echo rtl/*.sv)))
SDC_FUNC = constraints/$(TOP).func.sdc
SDC_FILES = $(wildcard constraints/$(TOP).*.sdc)

# KIT VIEWS
# A macro's views come from the kit's SRAM folder, else from the flow's platform. The platform's copy of the
# 256x64 Liberty gives its outputs a limit of 6.4e-14 pF, a unit slip for the kit's 0.064 pF.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
view = $(firstword $(wildcard $(SRAM_DIR)/$(1) $(PLATFORM_DIR)/$(1)))
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach m,$(MACROS),$(call view,lef/$(m).lef))
LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS),$(call view,lib/$(m)_slow_1p08V_125C.lib))
LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS),$(call view,lib/$(m)_fast_1p32V_m55C.lib))
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach m,$(MACROS),$(firstword $(wildcard $(SRAM_DIR)/gds/$(m).gds $(PLATFORM_DIR)/gds/$(m).gds)))
export PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS LIB_SLOW LIB_FAST CELL_GDS DIE_SIZE FLOORPLAN_ARRANGEMENT THREADS TOP
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(REPORTS)
export FLOW_HOOKS = $(PNR_HOOKS)
export SDC_FUNC

# STAGE SUMS
# A stage runs again only when the sum over its inputs' contents and settings changes. The sum file keeps
# its date otherwise, so a touched but unchanged input does not rerun anything.
define sum
	@mkdir -p $(@D) $(LOGS)
	@{ echo '$(strip $(1))'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/load.tcl flow/settings.tcl $(SDC_FILES) $(PNR_HOOKS) tools/tools.mk $(LIB_SLOW)

all: gds

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/synth.sum: FORCE
	$(call sum,$(TOP) $(LANES) $(RTL_FILES),$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPTS) tools/tools.mk $(LIB_SLOW))
$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	PTE_TEST_PORTS_FREE=1 $(SYNTH) $(TOP) $(LANES) $(SDC_FUNC) $@ $(REPORTS) $(RTL_FILES) 2>&1 | tee $(LOGS)/1_synth.log

# FLOORPLAN, SCAN SWAP AND POWER GRID
floorplan: $(BUILD)/2_1_floorplan.odb
$(BUILD)/floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call sum,$(DIE_SIZE) $(FLOORPLAN_ARRANGEMENT),$(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sum
	NETLIST=$(BUILD)/1_synth.v $(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

# ARRANGEMENTS
# Each arrangement of the macros is placed in a folder of its own at the fixed outline, routed globally
# without the clock tree, and reported: overflow, read buses, timing, region density, row area, the clock
# entry to each SRAM and a congestion map, cut to 32 colours. The chosen arrangement's map is kept in doc/.
ARRANGEMENTS = turned shared_rings turned_rings
ARRANGEMENT_CHOSEN = shared_rings
ARRANGEMENT_BUILD = $(BUILD)/arrangements
.PHONY: arrangements
arrangements: $(foreach name,$(ARRANGEMENTS),$(ARRANGEMENT_BUILD)/$(name)/congestion.png)
	cp $(ARRANGEMENT_BUILD)/$(ARRANGEMENT_CHOSEN)/congestion.png doc/floorplan_r4_$(ARRANGEMENT_CHOSEN).png
$(ARRANGEMENT_BUILD)/%/congestion.png: FORCE
	$(MAKE) --no-print-directory place BUILD=$(ARRANGEMENT_BUILD)/$* FLOORPLAN_ARRANGEMENT=$*
	RESULTS_DIR=$(ARRANGEMENT_BUILD)/$* REPORTS_DIR=$(ARRANGEMENT_BUILD)/$*/reports FLOORPLAN_ARRANGEMENT=$* \
		$(PNR) flow/arrangement.tcl 2>&1 | tee $(ARRANGEMENT_BUILD)/$*/logs/arrangement.log
	python3 flow/congestion_map.py $(ARRANGEMENT_BUILD)/$*/arrangement.guide \
		$(ARRANGEMENT_BUILD)/$*/reports/arrangement_layout.txt $(ARRANGEMENT_BUILD)/$*/reports/congestion.png \
		$(ARRANGEMENT_BUILD)/$*/reports/arrangement.txt
	pngquant --force --output $@ 32 $(ARRANGEMENT_BUILD)/$*/reports/congestion.png

scan: $(BUILD)/2_2_scan.odb
$(BUILD)/scan.sum: $(BUILD)/2_1_floorplan.odb FORCE
	$(call sum,,$(BUILD)/2_1_floorplan.def $(FLOW_COMMON) flow/scan_swap.tcl)
$(BUILD)/2_2_scan.odb: $(BUILD)/scan.sum
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan.log

grid: $(BUILD)/2_3_grid.odb
$(BUILD)/grid.sum: $(BUILD)/2_2_scan.odb FORCE
	$(call sum,,$(BUILD)/2_2_scan.def $(FLOW_COMMON) flow/grid.tcl)
$(BUILD)/2_3_grid.odb: $(BUILD)/grid.sum
	$(PNR) flow/grid.tcl 2>&1 | tee $(LOGS)/2_3_grid.log

# PLACEMENT
gplace: $(BUILD)/3_1_gplace.odb
$(BUILD)/gplace.sum: $(BUILD)/2_3_grid.odb FORCE
	$(call sum,,$(BUILD)/2_3_grid.def $(FLOW_COMMON) flow/gplace.tcl flow/read_registers.tcl flow/spares.tcl \
		flow/scan_stitch.tcl)
$(BUILD)/3_1_gplace.odb: $(BUILD)/gplace.sum
	$(PNR) flow/gplace.tcl 2>&1 | tee $(LOGS)/3_1_gplace.log

place: $(BUILD)/3_2_place.checked
$(BUILD)/place.sum: $(BUILD)/3_1_gplace.odb FORCE
	$(call sum,,$(BUILD)/3_1_gplace.def $(FLOW_COMMON) flow/place.tcl flow/scan_enable.tcl)
$(BUILD)/3_2_place.odb: $(BUILD)/place.sum
	$(PNR) flow/place.tcl 2>&1 | tee $(LOGS)/3_2_place.log

# The checks that stop CI: unconstrained endpoints, names that match nothing, illegal macros, open supplies.
$(BUILD)/checks.sum: $(BUILD)/3_2_place.odb FORCE
	$(call sum,,$(BUILD)/3_2_place.def $(FLOW_COMMON) flow/checks.tcl)
$(BUILD)/3_2_place.checked: $(BUILD)/checks.sum
	rm -f $@
	$(PNR) flow/checks.tcl 2>&1 | tee $(LOGS)/3_2_checks.log
	test -f $@

# CLOCK TREES, TIMING REPAIR AND HOLD
# Both corners are loaded from here on.
cts: $(BUILD)/4_1_cts.odb
$(BUILD)/cts.sum: $(BUILD)/3_2_place.checked FORCE
	$(call sum,,$(BUILD)/3_2_place.def $(FLOW_COMMON) $(LIB_FAST) flow/cts.tcl flow/clock_latency.tcl)
$(BUILD)/4_1_cts.odb: $(BUILD)/cts.sum
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# The clock stage must stop on its slew check when the buffer that drives the register tap is made weak.
CLOCK_STAGE_CASE = tests/cases/clock_stage_weak_trunk.tcl
CLOCK_STAGE_BAD = $(BUILD)/clock_stage_bad
.PHONY: clock-stage-bad
clock-stage-bad: $(BUILD)/3_2_place.checked
	@rm -rf $(CLOCK_STAGE_BAD) && mkdir -p $(CLOCK_STAGE_BAD)/reports
	cp $(BUILD)/3_2_place.odb $(CLOCK_STAGE_BAD)/
	status=0; RESULTS_DIR=$(CLOCK_STAGE_BAD) REPORTS_DIR=$(CLOCK_STAGE_BAD)/reports \
		CLOCK_STAGE_CASE=$(CLOCK_STAGE_CASE) $(PNR) flow/cts.tcl > $(CLOCK_STAGE_BAD)/cts.log 2>&1 || status=$$?; \
	grep -h '^case:\|over the slew aim' $(CLOCK_STAGE_BAD)/cts.log; \
	test $$status -ne 0 && grep -q 'clock pins over the slew aim' $(CLOCK_STAGE_BAD)/cts.log \
		&& ! test -f $(CLOCK_STAGE_BAD)/4_1_cts.odb

# READ BUSES
# Each macro's read paths at placement and at global route: slack into and out of its read registers, their
# wire lengths and the density of the rows beside its pins.
.PHONY: read-bus
read-bus: $(BUILD)/5_1_groute.odb
	for stage in 3_2_place 5_1_groute; do \
		READ_BUS_STAGE=$$stage $(PNR) scripts/read_bus.tcl > $(LOGS)/read_bus_$$stage.log 2>&1 \
			|| { tail -20 $(LOGS)/read_bus_$$stage.log; exit 1; }; \
		cat $(REPORTS)/read_bus_$$stage.txt; \
	done

# ROUTING
groute: $(BUILD)/5_1_groute.odb
$(BUILD)/groute.sum: $(BUILD)/4_1_cts.odb FORCE
	$(call sum,,$(BUILD)/4_1_cts.def $(FLOW_COMMON) $(LIB_FAST) flow/groute.tcl)
$(BUILD)/5_1_groute.odb: $(BUILD)/groute.sum
	$(PNR) flow/groute.tcl 2>&1 | tee $(LOGS)/5_1_groute.log

route: $(BUILD)/5_2_route.odb
$(BUILD)/route.sum: $(BUILD)/5_1_groute.odb FORCE
	$(call sum,,$(BUILD)/5_1_groute.def $(BUILD)/5_1_groute.guide $(FLOW_COMMON) $(LIB_FAST) flow/route.tcl)
$(BUILD)/5_2_route.odb: $(BUILD)/route.sum
	$(PNR) flow/route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# ECO
# Timed as sign-off times the layout. The extraction runs in OpenROAD, as sign-off's does.
eco: $(BUILD)/5_3_eco.odb
$(BUILD)/eco.sum: $(BUILD)/5_2_route.odb FORCE
	$(call sum,,$(BUILD)/5_2_route.def $(FLOW_COMMON) $(LIB_FAST) $(SDC_FILES) flow/eco.tcl flow/eco_procs.tcl \
		flow/extract.tcl scripts/spef_corner.py)
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sum
	$(PNR) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log

# FILL, CHECKS AND EXTRACTION
final: $(BUILD)/6_final.odb
$(BUILD)/final.sum: $(BUILD)/5_3_eco.odb FORCE
	$(call sum,,$(BUILD)/5_3_eco.def $(FLOW_COMMON) $(LIB_FAST) flow/final.tcl flow/fill.tcl)
$(BUILD)/6_final.odb: $(BUILD)/final.sum
	$(PNR) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS
# The routed DEF with the kit's cell and SRAM layouts, merged by KLayout.
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ 2>&1 | tee $(LOGS)/6_gds.log

# CORNER PARASITICS
# The final layout extracted as sign-off extracts it, by OpenROAD from the DEF, with the capacitance scaled to
# the slow corner's maximum and the fast corner's minimum RC. The views, the hand-off SPEF files and flat
# timing of graupel_pair read these.
SPEF_FACTOR_slow = 1.12
SPEF_FACTOR_typ = 1.0
SPEF_FACTOR_fast = 0.88
$(BUILD)/parasitics/nominal.spef: $(BUILD)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(BUILD)/6_final.def EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" EXTRACT_SPEF=$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $(LOGS)/6_extract.log 2>&1 \
		|| { tail -20 $(LOGS)/6_extract.log; false; }
$(BUILD)/parasitics/slow.spef $(BUILD)/parasitics/typ.spef $(BUILD)/parasitics/fast.spef: \
$(BUILD)/parasitics/%.spef: $(BUILD)/parasitics/nominal.spef scripts/spef_corner.py
	python3 scripts/spef_corner.py $< $@ --factor $(SPEF_FACTOR_$*)

# CLOCK INSERTION
# Insertion and skew of clk_core on the routed layout at the slow corner. The check must fail on a tree with
# one register clocked late and one macro off the tree.
.PHONY: clock-insertion clock-insertion-bad
clock-insertion: $(BUILD)/6_final.odb
	CLOCK_DB=$(BUILD)/6_final.odb CLOCK_REPORT=$(REPORTS)/clock_insertion.txt \
		$(PNR) scripts/clock_insertion.tcl 2>&1 | tee $(LOGS)/clock_insertion.log
clock-insertion-bad: $(BUILD)/6_final.odb
	status=0; CLOCK_DB=$(BUILD)/6_final.odb CLOCK_REPORT=$(REPORTS)/clock_insertion_bad.txt \
		CLOCK_CASE=tests/cases/clock_late_register.tcl $(PNR) scripts/clock_insertion.tcl \
		> $(LOGS)/clock_insertion_bad.log 2>&1 || status=$$?; \
	cat $(REPORTS)/clock_insertion_bad.txt; \
	test $$status -ne 0 && grep -q '^FAILED: skew' $(REPORTS)/clock_insertion_bad.txt \
		&& grep -q '^FAILED: .* SRAM clock pins on clk_core, for .* macros' $(REPORTS)/clock_insertion_bad.txt

# PICTURES
image: doc/$(TOP)_r4_routed.png
# The routed picture is cut to 32 colours to keep it small.
doc/$(TOP)_r4_routed.png: $(BUILD)/6_final.odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/6_final.def IMAGE_PNG=$(abspath $(REPORTS))/routed_full.png IMAGE_WIDTH=640 IMAGE_ROUTES=1 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/image.tcl > $(LOGS)/image_routed.log 2>&1
	pngquant --force --output $@ 32 $(REPORTS)/routed_full.png

# CELL COUNTS
# Synthesis at both accepted lane counts, for the size of the engine.
counts: $(BUILD)/lanes1/1_synth.v $(BUILD)/lanes2/1_synth.v
	@for n in 1 2; do echo "LANES=$$n: $$(grep -E '^(cells|registers|area)' $(BUILD)/lanes$$n/reports/synth_results.txt | tr '\n' ' ')"; done
$(BUILD)/lanes%/1_synth.v: FORCE
	$(MAKE) --no-print-directory synth LANES=$* BUILD=$(BUILD)/lanes$*

# SIGN-OFF CONSTRAINTS ON THE PLACED LAYOUT
early: $(BUILD)/3_2_place.odb
	signoff run signoff/$(TOP)_r4.toml --early $(BUILD)/3_2_place.def

clean:
	rm -rf $(BUILD)
include mk/r13.mk
include mk/r20.mk
include mk/r30.mk
include mk/ci.mk
include mk/checks.mk
include mk/pair.mk
include mk/release.mk
include mk/clock_slew.mk
include mk/fill_bound.mk
include mk/spares.mk
include mk/images.mk
include mk/equivalence.mk
include mk/side_by_side.mk
include mk/power.mk
include mk/survivors.mk
include mk/rebuild.mk
include mk/lanes.mk
include mk/bench.mk
include mk/area.mk
