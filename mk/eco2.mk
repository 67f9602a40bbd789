# ECO 2: THE SPARE POOL
# On release 1.1's final layout as make builds it. The function is ECO 1's, so ECO 1's patched netlist stays
# the synthesized netlist of record, and the ECO adds only spare cells, their ties and clock joins, and any
# timing repair.
ECO2 ?= build/eco2
ECO2_PTE ?= $(ECO2)/graupel_pte
ECO2_HANDOFF ?= $(ECO2)/handoff
ECO2_PAIR ?= $(ECO2)/graupel_pair
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1_PTE)))
ECO2_START = $(ECO1_PTE)/6_final.odb
ECO2_SCRIPTS = eco/eco2/eco.tcl eco/eco2/procs.tcl eco/eco2/settings.tcl eco/eco2/pool.py eco/eco1/procs.tcl

.PHONY: eco2 eco2-gds eco2-parasitics eco2-views eco2-handoff eco2-views-commit
eco2: $(ECO2_PTE)/6_final.odb
$(ECO2_PTE)/6_final.odb: $(ECO2_START) $(ECO2_SCRIPTS) $(FLOW_COMMON) $(LIB_FAST) flow/eco_procs.tcl flow/extract.tcl \
		flow/fill.tcl scripts/spef_corner.py
	@mkdir -p $(ECO2_PTE)/logs
	RESULTS_DIR=$(ECO2_PTE) REPORTS_DIR=$(ECO2_PTE)/reports ECO_START=$(ECO2_START) \
		$(PNR) eco/eco2/eco.tcl 2>&1 | tee $(ECO2_PTE)/logs/eco2.log

# GDS AND CORNER PARASITICS
# As release 1.0's final stage writes them.
eco2-gds: $(ECO2_PTE)/6_final.gds
$(ECO2_PTE)/6_final.gds: $(ECO2_PTE)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO2_PTE)/6_final.def -rd gds_file=$@ 2>&1 | tee $(ECO2_PTE)/logs/6_gds.log
eco2-parasitics: $(foreach c,$(VIEW_CORNERS),$(ECO2_PTE)/parasitics/$(c).spef)
$(ECO2_PTE)/parasitics/nominal.spef: $(ECO2_PTE)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(ECO2_PTE)/6_final.def EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" EXTRACT_SPEF=$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $(ECO2_PTE)/logs/6_extract.log 2>&1 \
		|| { tail -20 $(ECO2_PTE)/logs/6_extract.log; false; }
$(ECO2_PTE)/parasitics/slow.spef $(ECO2_PTE)/parasitics/typ.spef $(ECO2_PTE)/parasitics/fast.spef: \
$(ECO2_PTE)/parasitics/%.spef: $(ECO2_PTE)/parasitics/nominal.spef scripts/spef_corner.py
	python3 scripts/spef_corner.py $< $@ --factor $(SPEF_FACTOR_$*)

# VIEWS
eco2-views: $(ECO2_PTE)/6_final.odb eco2-parasitics
	$(MAKE) --no-print-directory views PTE_BUILD=$(ECO2_PTE)

# HAND-OFF OF RELEASE 1.2
# The release 1.0 rules, on the ECO's block and the pair built on it. The committed copies of the views go to
# views/eco2, headed by the last commit of their sources, the ECOs' included.
eco2_handoff = $(MAKE) --no-print-directory $(1) HANDOFF=$(ECO2_HANDOFF) PTE_BUILD=$(ECO2_PTE) PAIR_BUILD=$(ECO2_PAIR) \
	VIEW_SOURCES="$(VIEW_SOURCES) eco/eco1 eco/eco2"
eco2-handoff: eco2-views
	$(call eco2_handoff,handoff)
eco2-views-commit: eco2-handoff
	@mkdir -p views/eco2
	cp $(addprefix $(ECO2_HANDOFF)/views/,$(COMMITTED_NAMES)) views/eco2/
	@ls -l views/eco2
endif
include mk/eco2_checks.mk
