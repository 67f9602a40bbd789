# ECO 1: COUNTERS REDUCED BY A REGISTER WRITE
# Release 1.0's sources stay as they are. The ECO's RTL, model and bench changes are patches in eco/eco1/,
# applied in this order to a copy of rtl/ and tb/ under build/eco1/src. A patch that does not apply exactly
# stops the build.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(wildcard $(addprefix eco/eco1/,rtl.patch model.patch tb.patch))


.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/applied
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# PATCHED NETLIST
# The patched RTL synthesized as release 1.0 was, in a folder of its own. The synthesis runs in a make of its
# own with BUILD in that folder, which must not see the rules below.
ECO1_PTE = $(ECO1)/graupel_pte
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1_PTE)))
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
.PHONY: eco eco1-synth eco1-gds eco1-parasitics eco1-views
eco1-synth: $(ECO1_PTE)/1_synth.v
$(ECO1_PTE)/1_synth.v: $(ECO1_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_PTE) RTL_FILES="$(ECO1_RTL)"

# CONES
# The fan-in cones of the changed registers and clock gate enables, read from the patched netlist.
$(ECO1_PTE)/cones.tcl: $(ECO1_PTE)/1_synth.v eco/eco1/cones.tcl eco/eco1/settings.tcl
	ECO_NETLIST=$< ECO_CONES=$@ $(PNR) eco/eco1/cones.tcl 2>&1 | tee $(ECO1_PTE)/logs/cones.log

# ECO
# On release 1.0's final layout as make builds it: the cones copied in, dead cells swept, new cells placed and
# routed, timing repaired to the ECO stage's margins, fill put back.
ECO1_START = $(BUILD)/6_final.odb
eco: $(ECO1_PTE)/6_final.odb
$(ECO1_PTE)/6_final.odb: $(ECO1_START) $(ECO1_PTE)/cones.tcl eco/eco1/eco.tcl eco/eco1/procs.tcl eco/eco1/settings.tcl \
		$(FLOW_COMMON) $(LIB_FAST) flow/eco_procs.tcl flow/extract.tcl flow/fill.tcl scripts/spef_corner.py
	@mkdir -p $(ECO1_PTE)/logs
	RESULTS_DIR=$(ECO1_PTE) REPORTS_DIR=$(ECO1_PTE)/reports ECO_START=$(ECO1_START) ECO_CONES=$(ECO1_PTE)/cones.tcl \
		$(PNR) eco/eco1/eco.tcl 2>&1 | tee $(ECO1_PTE)/logs/eco1.log

# GDS AND CORNER PARASITICS
# As release 1.0's final stage writes them.
eco1-gds: $(ECO1_PTE)/6_final.gds
$(ECO1_PTE)/6_final.gds: $(ECO1_PTE)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO1_PTE)/6_final.def -rd gds_file=$@ 2>&1 | tee $(ECO1_PTE)/logs/6_gds.log
eco1-parasitics: $(foreach c,$(VIEW_CORNERS),$(ECO1_PTE)/parasitics/$(c).spef)
$(ECO1_PTE)/parasitics/nominal.spef: $(ECO1_PTE)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(ECO1_PTE)/6_final.def EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" EXTRACT_SPEF=$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $(ECO1_PTE)/logs/6_extract.log 2>&1 \
		|| { tail -20 $(ECO1_PTE)/logs/6_extract.log; false; }
$(ECO1_PTE)/parasitics/slow.spef $(ECO1_PTE)/parasitics/typ.spef $(ECO1_PTE)/parasitics/fast.spef: \
$(ECO1_PTE)/parasitics/%.spef: $(ECO1_PTE)/parasitics/nominal.spef scripts/spef_corner.py
	python3 scripts/spef_corner.py $< $@ --factor $(SPEF_FACTOR_$*)

# VIEWS
# The block's abstract and timing views, made by the release 1.0 rules from the ECO's final layout.
eco1-views: $(ECO1_PTE)/6_final.odb eco1-parasitics
	$(MAKE) --no-print-directory views PTE_BUILD=$(ECO1_PTE)

# HAND-OFF OF RELEASE 1.1
# The release 1.0 rules, on the ECO's block and the pair built on it. The committed copies of the views go to
# views/eco1, headed by the last commit of their sources, the ECO's included.
ECO1_HANDOFF = $(ECO1)/handoff
ECO1_PAIR = $(ECO1)/graupel_pair
eco1_handoff = $(MAKE) --no-print-directory $(1) HANDOFF=$(ECO1_HANDOFF) PTE_BUILD=$(ECO1_PTE) PAIR_BUILD=$(ECO1_PAIR) \
	VIEW_SOURCES="$(VIEW_SOURCES) eco/eco1"
.PHONY: eco1-handoff eco1-views-commit
eco1-handoff: eco1-views
	$(call eco1_handoff,handoff)
eco1-views-commit: eco1-handoff
	@mkdir -p views/eco1
	cp $(addprefix $(ECO1_HANDOFF)/views/,$(COMMITTED_NAMES)) views/eco1/
	@ls -l views/eco1
endif
include mk/eco1_checks.mk
