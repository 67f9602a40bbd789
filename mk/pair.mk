include tools/pair.mk
.PHONY: views pair pair-synth pair-floorplan pair-grid pair-place pair-route pair-eco pair-final pair-gds pair-image \
	pair-final-bad pair-flat pair-flat-bad pair-tm2 pair-tm2-bad pair-ir-margins pair-ir-margins-bad

# GRAUPEL_PTE VIEWS
# A LEF abstract and a Liberty view for each corner, written from one stage of graupel_pte, each corner in a
# session of its own. VIEW_SPEF names a routed stage's extracted parasitics, one file for all corners or one
# for each with % for the corner; the final stage's are its corner extractions. A stage before the clock tree is timed with ideal clocks that arrive after
# the planned insertion delay at the slow corner, 2.45 ns for clk_core and 0.85 ns for the small clk_reg
# tree, scaled to the other corners by the tree buffer's delay (0.70 at typical, 0.50 at fast), and its
# parasitics are estimated from the placement.
PTE_BUILD ?= build/r4/graupel_pte
VIEW_STAGE ?= 6_final
VIEW_SPEF ?= $(if $(filter 2_% 3_%,$(VIEW_STAGE)),,$(if $(filter 6_final,$(VIEW_STAGE)),$(PTE_BUILD)/parasitics/%.spef,\
	$(PTE_BUILD)/$(VIEW_STAGE).spef))
PTE_VIEWS ?= $(PTE_BUILD)/views
PTE_NETLIST ?= $(PTE_BUILD)/$(VIEW_STAGE).v
VIEW_DB = $(PTE_BUILD)/$(VIEW_STAGE).odb
VIEW_TREE = $(if $(filter 2_% 3_%,$(VIEW_STAGE)),0,1)
VIEW_LATENCY_slow = clk_core 2.45 clk_reg 0.85
VIEW_LATENCY_typ = clk_core 1.72 clk_reg 0.60
VIEW_LATENCY_fast = clk_core 1.23 clk_reg 0.43
VIEW_CORNERS = slow typ fast
STD_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
view_libs = $(STD_LIB_$(1)) $(foreach m,$(MACROS),$(call view,lib/$(m)_$(SRAM_CORNER_$(1)).lib))
view_spef = $(subst %,$(1),$(VIEW_SPEF))
pte_spef = $(if $(VIEW_SPEF),$(call view_spef,$(1)),$(PTE_VIEWS)/graupel_pte_$(1).spef)
VIEW_SDC_FILES = $(patsubst constraints/%,$(PTE_VIEWS)/sdc/%,$(wildcard constraints/graupel_pte.*.sdc))
VIEW_INPUTS = $(VIEW_DB) flow/views.tcl flow/derate_view.py $(VIEW_SDC_FILES) $(subst %,$$*,$(VIEW_SPEF))
views: $(PTE_VIEWS)/graupel_pte.lef $(foreach c,$(VIEW_CORNERS),$(PTE_VIEWS)/graupel_pte_$(c).lib)

# The views' constraints leave out the driving cell, which would be counted into every arc.
$(PTE_VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

.SECONDEXPANSION:
$(PTE_VIEWS)/graupel_pte_%.lib: $(VIEW_INPUTS)
	VIEW_CORNER=$* VIEW_LIBS="$(call view_libs,$*)" VIEW_DB=$(VIEW_DB) VIEW_TREE=$(VIEW_TREE) VIEW_LATENCY="$(VIEW_LATENCY_$*)" \
		VIEW_SDC=$(PTE_VIEWS)/sdc/graupel_pte.func.sdc VIEW_SPEF_IN=$(call view_spef,$*) \
		VIEW_SPEF_OUT=$(PTE_VIEWS)/graupel_pte_$*.spef VIEW_LIB=$@ VIEW_INSERTION=$(PTE_VIEWS)/insertion_$*.txt \
		VIEW_CROSSINGS=$(PTE_VIEWS)/crossings_$*.txt \
		$(PNR) flow/views.tcl > $(PTE_VIEWS)/views_$*.log 2>&1 || { tail -20 $(PTE_VIEWS)/views_$*.log; false; }
	python3 flow/derate_view.py $@ --tree $(VIEW_TREE) --insertion $(PTE_VIEWS)/insertion_$*.txt \
		--crossings $(PTE_VIEWS)/crossings_$*.txt | tee -a $(PTE_VIEWS)/views_$*.log
$(PTE_VIEWS)/graupel_pte_%.spef: $(PTE_VIEWS)/graupel_pte_%.lib ;
$(PTE_VIEWS)/graupel_pte.lef: $(VIEW_DB) flow/views.tcl $(VIEW_SDC_FILES)
	VIEW_CORNER=slow VIEW_LIBS="$(call view_libs,slow)" VIEW_DB=$(VIEW_DB) VIEW_TREE=$(VIEW_TREE) \
		VIEW_SDC=$(PTE_VIEWS)/sdc/graupel_pte.func.sdc VIEW_LEF=$@ \
		$(PNR) flow/views.tcl > $(PTE_VIEWS)/views_lef.log 2>&1 || { tail -20 $(PTE_VIEWS)/views_lef.log; false; }

# GRAUPEL_PAIR
PAIR_BUILD ?= build/r4/graupel_pair
PAIR_REPORTS = $(PAIR_BUILD)/reports
PAIR_LOGS = $(PAIR_BUILD)/logs
PAIR_LEF = $(PTE_VIEWS)/graupel_pte.lef
pair_libs = $(STD_LIB_$(1)) $(PTE_VIEWS)/graupel_pte_$(1).lib
PAIR_VIEWS = $(PAIR_LEF) $(foreach c,$(VIEW_CORNERS),$(PTE_VIEWS)/graupel_pte_$(c).lib)
PAIR_SDC_FILES = $(wildcard constraints/graupel_pair.*.sdc)
PAIR_FLOW = flow/pair/load.tcl flow/pair/settings.tcl $(PAIR_SDC_FILES) $(PAIR_VIEWS)
PAIR_ENV = PAIR_RESULTS=$(PAIR_BUILD) PAIR_REPORTS=$(PAIR_REPORTS) PAIR_MACRO_LEF=$(PAIR_LEF) \
	PAIR_LIBS_SLOW="$(call pair_libs,slow)" PAIR_LIBS_TYP="$(call pair_libs,typ)" \
	PAIR_LIBS_FAST="$(call pair_libs,fast)" PAIR_NETLIST=$(PAIR_BUILD)/1_synth.v \
	PAIR_SDC_FUNC=constraints/graupel_pair.func.sdc PAIR_SDC_SHIFT=constraints/graupel_pair.shift.sdc
pair_stage = @mkdir -p $(PAIR_LOGS); $(PAIR_ENV) $(PNR) flow/pair/$(1).tcl 2>&1 | tee $(PAIR_LOGS)/$(1).log

pair: pair-final pair-gds pair-tm2 pair-flat

pair-synth: $(PAIR_BUILD)/1_synth.v
$(PAIR_BUILD)/1_synth.v: rtl/graupel_pair.sv tools/synth_pair.tcl $(PTE_VIEWS)/graupel_pte_slow.lib
	@mkdir -p $(PAIR_LOGS)
	$(PAIR_ENV) $(SYNTH_PAIR) $@ $(PAIR_REPORTS) rtl/graupel_pair.sv 2>&1 | tee $(PAIR_LOGS)/1_synth.log

pair-floorplan: $(PAIR_BUILD)/2_1_floorplan.odb
$(PAIR_BUILD)/2_1_floorplan.odb: $(PAIR_BUILD)/1_synth.v $(PAIR_FLOW) flow/pair/floorplan.tcl flow/pair/pins.tcl
	$(call pair_stage,floorplan)

pair-grid: $(PAIR_BUILD)/2_2_grid.odb
$(PAIR_BUILD)/2_2_grid.odb: $(PAIR_BUILD)/2_1_floorplan.odb $(PAIR_FLOW) flow/pair/grid.tcl
	$(call pair_stage,grid)

pair-place: $(PAIR_BUILD)/3_place.odb
$(PAIR_BUILD)/3_place.odb: $(PAIR_BUILD)/2_2_grid.odb $(PAIR_FLOW) flow/pair/place.tcl
	$(call pair_stage,place)

pair-route: $(PAIR_BUILD)/4_route.odb
$(PAIR_BUILD)/4_route.odb: $(PAIR_BUILD)/3_place.odb $(PAIR_FLOW) flow/pair/route.tcl
	$(call pair_stage,route)

# The ECO times the routed pair as sign-off does and repairs what lies under its margins.
pair-eco: $(PAIR_BUILD)/4_1_eco.odb
$(PAIR_BUILD)/4_1_eco.odb: $(PAIR_BUILD)/4_route.odb $(PAIR_FLOW) flow/pair/eco.tcl flow/eco_procs.tcl flow/extract.tcl \
		scripts/spef_corner.py
	$(call pair_stage,eco)

# The final stage extracts, writes the netlist and parasitics, and checks the abutment, the margins and the
# clock feed's skew. Each mode is then timed in a session of its own at both corners.
pair-final: $(PAIR_BUILD)/5_final.checked $(PAIR_BUILD)/timing_func.checked $(PAIR_BUILD)/timing_shift.checked
$(PAIR_BUILD)/5_final.checked: $(PAIR_BUILD)/4_1_eco.odb $(PAIR_FLOW) flow/pair/final.tcl flow/pair/fill.tcl flow/fill.tcl
	rm -f $@
	$(call pair_stage,final)
	test -f $@
$(PAIR_BUILD)/timing_%.checked: $(PAIR_BUILD)/5_final.checked flow/pair/timing.tcl
	rm -f $@
	@mkdir -p $(PAIR_LOGS)
	PAIR_MODE=$* $(PAIR_ENV) $(PNR) flow/pair/timing.tcl 2>&1 | tee $(PAIR_LOGS)/timing_$*.log
	test -f $@

# GDS
# The pair's routed DEF with the kit's cell layouts and graupel_pte's own GDS, merged by the block's script.
PTE_GDS ?= $(PTE_BUILD)/$(VIEW_STAGE).gds
pair-gds: $(PAIR_BUILD)/5_final.gds
$(PAIR_BUILD)/5_final.gds: $(PAIR_BUILD)/5_final.checked $(PTE_GDS) flow/gds.py
	TOP=graupel_pair MACRO_LEFS=$(abspath $(PAIR_LEF)) \
		CELL_GDS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PTE_GDS)" \
		klayout -zz -r flow/gds.py -rd def_file=$(PAIR_BUILD)/5_final.def -rd gds_file=$@ 2>&1 | tee $(PAIR_LOGS)/gds.log

# The final checks must fail on a layout whose instances stand one site apart.
PAIR_BAD = $(PAIR_BUILD)/bad
pair-final-bad: $(PAIR_BUILD)/4_1_eco.odb tests/cases/pair_gap.tcl flow/pair/final.tcl
	@mkdir -p $(PAIR_BAD)/reports $(PAIR_LOGS)
	$(PAIR_ENV) PAIR_RESULTS=$(PAIR_BAD) PAIR_GOOD_DB=$(PAIR_BUILD)/4_1_eco.odb $(PNR) tests/cases/pair_gap.tcl \
		> $(PAIR_LOGS)/final_bad.log 2>&1
	status=0; $(PAIR_ENV) PAIR_RESULTS=$(PAIR_BAD) PAIR_REPORTS=$(PAIR_BAD)/reports $(PNR) flow/pair/final.tcl \
		>> $(PAIR_LOGS)/final_bad.log 2>&1 || status=$$?; \
	grep '^CHECK FAILED' $(PAIR_LOGS)/final_bad.log | sort | uniq -c | sort -rn | head -5; \
	test $$status -ne 0 && grep -q '^CHECK FAILED: u_ch0 does not sit directly on u_ch1' $(PAIR_LOGS)/final_bad.log \
		&& grep -q 'does not touch u_ch1/chi_' $(PAIR_LOGS)/final_bad.log \
		&& grep -q '^CHECK FAILED: the north margin' $(PAIR_LOGS)/final_bad.log

# TOPMETAL2 SPACING
# Wide TopMetal2 lines keep 5 um to their neighbours on the pair's layout. The check must also fail on a
# layout that breaks the rule once, and pass the narrow and the short lines beside it.
PAIR_TM2_CHECK = python3 scripts/check_tm2_spacing.py --lef $(TECH_LEF)
pair-tm2: $(PAIR_BUILD)/5_final.gds scripts/check_tm2_spacing.py
	$(PAIR_TM2_CHECK) --report $(PAIR_REPORTS)/tm2_spacing.txt $(PAIR_BUILD)/5_final.gds 2>&1 \
		| grep -v '^Warning' | tee $(PAIR_LOGS)/tm2_spacing.log
pair-tm2-bad: scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def
	@mkdir -p $(PAIR_LOGS)
	status=0; $(PAIR_TM2_CHECK) tests/cases/tm2_spacing_bad.def > $(PAIR_LOGS)/tm2_spacing_bad.log 2>&1 || status=$$?; \
	grep -v '^Warning' $(PAIR_LOGS)/tm2_spacing_bad.log; \
	test $$status -eq 1 && grep -q '^tm2 spacing: 1 violations' $(PAIR_LOGS)/tm2_spacing_bad.log

# STATIC DROP BY MARGIN
# The drop on the rails next to the instances and the worst cell of each margin, from a sign-off run of the
# pair whose ir check has run. A cut-off node list must fail.
PAIR_IR_RUN ?= build/signoff/graupel_pair_r4
pair-ir-margins: scripts/ir_margins.py
	@mkdir -p $(PAIR_LOGS)
	python3 scripts/ir_margins.py --run $(PAIR_IR_RUN) --lef $(PAIR_LEF) 2>&1 | tee $(PAIR_LOGS)/ir_margins.log
pair-ir-margins-bad: scripts/ir_margins.py tests/cases/ir_margins_truncated/ir/VSS.voltage.csv
	@mkdir -p $(PAIR_LOGS)
	status=0; python3 scripts/ir_margins.py --run tests/cases/ir_margins_truncated \
		--lef tests/cases/ir_margins_truncated/graupel_pte.lef > $(PAIR_LOGS)/ir_margins_bad.log 2>&1 || status=$$?; \
	cat $(PAIR_LOGS)/ir_margins_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL .*VSS.voltage.csv line 5' $(PAIR_LOGS)/ir_margins_bad.log

# CHAIN TIMING WITH THE VIEWS AGAINST FLAT TIMING
# The paths between the instances, timed at each corner with graupel_pte's views and flat through each
# level's final netlist and parasitics, must agree within 100 ps. The crossings from the resets and test ports
# into clk_reg may come out tighter with the views, and never more than 100 ps looser.
CHAIN_TREE = $(VIEW_TREE)
chain_run = CHAIN_KIND=$(1) CHAIN_CORNER=$(2) CHAIN_TREE=$(CHAIN_TREE) CHAIN_SDC=constraints/graupel_pair.func.sdc \
	CHAIN_TOP_NETLIST=$(PAIR_BUILD)/5_final.v CHAIN_TOP_SPEF=$(PAIR_BUILD)/5_final.spef \
	CHAIN_BLOCK_NETLIST=$(PTE_NETLIST) CHAIN_BLOCK_SPEF=$(call pte_spef,$(2)) \
	CHAIN_LIBS="$(if $(filter flat,$(1)),$(call view_libs,$(2)),$(call pair_libs,$(2)))" \
	CHAIN_REPORT=$(PAIR_REPORTS)/chain_$(1)_$(2).txt $(PNR) scripts/pair_chain_timing.tcl \
	> $(PAIR_LOGS)/chain_$(1)_$(2).log 2>&1 || { tail -20 $(PAIR_LOGS)/chain_$(1)_$(2).log; false; }
pair-flat: $(PAIR_BUILD)/5_final.checked scripts/pair_chain_timing.tcl scripts/pair_chain_compare.py
	$(call chain_run,model,slow)
	$(call chain_run,flat,slow)
	$(call chain_run,model,fast)
	$(call chain_run,flat,fast)
	python3 scripts/pair_chain_compare.py --table $(PAIR_REPORTS)/chain_compare.txt \
		$(foreach c,slow fast,--model $(PAIR_REPORTS)/chain_model_$(c).txt --flat $(PAIR_REPORTS)/chain_flat_$(c).txt) \
		| tee $(PAIR_LOGS)/chain_compare.log

# The comparison must fail on a path 150 ps apart and on a path that flat timing lacks, and pass the rest. It
# must also fail on a crossing into clk_reg whose view lost the insertion (release 1.3's rst_core_n), and pass
# one 53 ps looser than flat timing and one where the views are tighter.
pair-flat-bad: scripts/pair_chain_compare.py tests/cases/chain_views_bad.txt tests/cases/chain_flat_bad.txt \
		tests/cases/crossing_views_bad.txt tests/cases/crossing_flat_bad.txt
	@mkdir -p $(PAIR_LOGS)
	status=0; python3 scripts/pair_chain_compare.py --model tests/cases/chain_views_bad.txt \
		--flat tests/cases/chain_flat_bad.txt > $(PAIR_LOGS)/chain_compare_bad.log 2>&1 || status=$$?; \
	cat $(PAIR_LOGS)/chain_compare_bad.log; \
	test $$status -eq 1 && grep -q '^FAILED: u_ch1/chi_data\[0\] setup at slow' $(PAIR_LOGS)/chain_compare_bad.log \
		&& grep -q '^FAILED: u_ch0/cho_credit at slow has no flat path' $(PAIR_LOGS)/chain_compare_bad.log \
		&& grep -q '^chain compare: 2 paths' $(PAIR_LOGS)/chain_compare_bad.log
	status=0; python3 scripts/pair_chain_compare.py --model tests/cases/crossing_views_bad.txt \
		--flat tests/cases/crossing_flat_bad.txt > $(PAIR_LOGS)/crossing_compare_bad.log 2>&1 || status=$$?; \
	cat $(PAIR_LOGS)/crossing_compare_bad.log; \
	test $$status -eq 1 && grep -q '^FAILED: u_ch0/rst_core_n:clk_reg setup at slow' $(PAIR_LOGS)/crossing_compare_bad.log \
		&& grep -q '^chain compare: 1 paths' $(PAIR_LOGS)/crossing_compare_bad.log

# PICTURE
pair-image: doc/graupel_pair.png
doc/graupel_pair.png: $(PAIR_BUILD)/5_final.checked flow/pair/image.tcl
	$(PAIR_ENV) IMAGE_DEF=$(PAIR_BUILD)/5_final.def IMAGE_PNG=$(abspath $(PAIR_REPORTS))/final_full.png IMAGE_WIDTH=560 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/pair/image.tcl > $(PAIR_LOGS)/image.log 2>&1
	pngquant --force --output $@ 32 $(PAIR_REPORTS)/final_full.png
