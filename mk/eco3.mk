# ECO 3: THE CLIPPED-ENVELOPE STATUS BIT, IN METAL
# On release 1.2's final layout as make builds it. The RTL, model and bench changes are patches in eco/eco3/,
# applied after ECO 1's to a copy under build/eco3/src. The ECO builds only the difference against release
# 1.2's netlist, from spare cells, and changes no cell, filler or base layer.
ECO3 ?= build/eco3
ECO3_SRC = $(ECO3)/src
ECO3_PATCHES = $(wildcard $(addprefix eco/eco3/,rtl.patch model.patch tb.patch))
ECO3_PTE ?= $(ECO3)/graupel_pte
ECO3_HANDOFF ?= $(ECO3)/handoff
ECO3_PAIR ?= $(ECO3)/graupel_pair

.PHONY: eco3-source
eco3-source: $(ECO3_SRC)/applied
$(ECO3_SRC)/applied: $(ECO1_PATCHES) $(ECO3_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO3_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# PATCHED NETLIST
# The patched RTL synthesized as release 1.0 was, in a folder of its own: the synthesized netlist of record for
# release 1.3.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO3_PTE)))
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1_PTE)))
ECO3_RTL = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))
.PHONY: eco3-synth
eco3-synth: $(ECO3_PTE)/1_synth.v
$(ECO3_PTE)/1_synth.v: $(ECO3_SRC)/applied FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO3_PTE) RTL_FILES="$(ECO3_RTL)"
endif
endif

ifneq ($(abspath $(BUILD)),$(abspath $(ECO1_PTE)))
ifneq ($(abspath $(BUILD)),$(abspath $(ECO3_PTE)))
ECO3_START = $(ECO2_PTE)/6_final.odb
ECO3_SCRIPTS = eco/eco3/eco.tcl eco/eco3/procs.tcl eco/eco3/layout.tcl eco/eco3/settings.tcl eco/eco3/sources.tcl \
	eco/eco1/procs.tcl eco/eco2/procs.tcl eco/eco2/settings.tcl

# SOURCES
# The proof runs in a make of its own with the probed RTL as its sources, which must not see the flow's rules
# for the netlist, since those would synthesize that RTL. Release 1.2's final netlist with every source net on a port of its own, proved equal to release 1.2's RTL
# with each source's expression on the same port. The list of proved sources is written only when the proof
# passes, and the ECO reads nothing else.
ECO3_SOURCES ?= $(ECO3_PTE)/sources
ECO3_SOURCE_LIST ?= eco/eco3/sources.tcl
export ECO3_SOURCE_LIST
ECO3_PROBE_TOP = $(ECO3_SOURCES)/rtl/graupel_pte.sv
.PHONY: eco3-sources eco3-sources-bad
eco3-sources: $(ECO3_SOURCES)/proved.txt
$(ECO3_SOURCES)/probed.v: $(ECO3_START) eco/eco3/probe.tcl $(ECO3_SOURCE_LIST)
	@mkdir -p $(@D)
	PROBE_DB=$(ECO3_START) PROBE_NETLIST=$@ $(PNR) eco/eco3/probe.tcl > $(ECO3_SOURCES)/probe.log 2>&1 \
		|| { tail -20 $(ECO3_SOURCES)/probe.log; false; }
$(ECO3_PROBE_TOP): $(ECO1_SRC)/applied eco/eco3/probe_top.tcl $(ECO3_SOURCE_LIST)
	tclsh eco/eco3/probe_top.tcl $(ECO1_SRC)/rtl/graupel_pte.sv $@
$(ECO3_SOURCES)/proved.txt: $(ECO3_SOURCES)/probed.v $(ECO3_PROBE_TOP)
	rm -f $@
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO3_SOURCES)/equivalence EQ_NETLIST=$(ECO3_SOURCES)/probed.v \
		RTL_FILES="$(filter-out %/graupel_pte.sv,$(ECO1_RTL)) $(ECO3_PROBE_TOP)" -o $(ECO3_SOURCES)/probed.v
	echo 'source $(ECO3_SOURCE_LIST); foreach {name net polarity expression} $$eco3_sources { puts "$$name $$net" }' \
		| tclsh > $@.new
	mv $@.new $@
	cat $@

# The swapped list must fail its proof and leave no list of proved sources.
ECO3_SOURCES_BAD = build/eco3-checks/sources_swapped
eco3-sources-bad:
	rm -rf $(ECO3_SOURCES_BAD)
	mkdir -p $(dir $(ECO3_SOURCES_BAD))
	status=0; $(MAKE) --no-print-directory eco3-sources ECO3_SOURCES=$(ECO3_SOURCES_BAD) \
		ECO3_SOURCE_LIST=tests/cases/eco3_sources_swapped.tcl > $(ECO3_SOURCES_BAD).log 2>&1 || status=$$?; \
	tail -5 $(ECO3_SOURCES_BAD).log; \
	test $$status -ne 0 && test ! -f $(ECO3_SOURCES_BAD)/proved.txt \
		&& $(EQ_REFUTED) $(ECO3_SOURCES_BAD)/equivalence/out/run.log

# ECO
# The script builds, routes and times the change and writes the filled layout. The grounded-fill check then
# runs on that layout, and only when it passes does it become the final layout.
.PHONY: eco3 eco3-gds eco3-parasitics eco3-views eco3-handoff eco3-views-commit
eco3: $(ECO3_PTE)/6_final.odb
$(ECO3_PTE)/6_final.odb: $(ECO3_START) $(ECO3_SOURCES)/proved.txt $(ECO3_SCRIPTS) $(FLOW_COMMON) $(LIB_FAST) \
		flow/eco_procs.tcl flow/extract.tcl scripts/spef_corner.py scripts/fill_bound.tcl
	@mkdir -p $(ECO3_PTE)/logs $(ECO3_PTE)/fill_bound
	RESULTS_DIR=$(ECO3_PTE) REPORTS_DIR=$(ECO3_PTE)/reports ECO_START=$(ECO3_START) \
		ECO_PROVED=$(ECO3_SOURCES)/proved.txt $(PNR) eco/eco3/eco.tcl 2>&1 | tee $(ECO3_PTE)/logs/eco3.log
	RESULTS_DIR=$(ECO3_PTE)/fill_bound REPORTS_DIR=$(ECO3_PTE)/fill_bound FILL_DB=$(ECO3_PTE)/6_2_eco3_filled.odb \
		FILL_CASE= $(PNR) scripts/fill_bound.tcl 2>&1 | tee $(ECO3_PTE)/logs/eco3_fill_bound.log
	for kind in def v odb; do cp $(ECO3_PTE)/6_2_eco3_filled.$$kind $(ECO3_PTE)/6_final.$$kind; done

# GDS AND CORNER PARASITICS
# As release 1.0's final stage writes them.
eco3-gds: $(ECO3_PTE)/6_final.gds
$(ECO3_PTE)/6_final.gds: $(ECO3_PTE)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO3_PTE)/6_final.def -rd gds_file=$@ 2>&1 | tee $(ECO3_PTE)/logs/6_gds.log
eco3-parasitics: $(foreach c,$(VIEW_CORNERS),$(ECO3_PTE)/parasitics/$(c).spef)
$(ECO3_PTE)/parasitics/nominal.spef: $(ECO3_PTE)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(ECO3_PTE)/6_final.def EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" EXTRACT_SPEF=$@ \
		openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $(ECO3_PTE)/logs/6_extract.log 2>&1 \
		|| { tail -20 $(ECO3_PTE)/logs/6_extract.log; false; }
$(ECO3_PTE)/parasitics/slow.spef $(ECO3_PTE)/parasitics/typ.spef $(ECO3_PTE)/parasitics/fast.spef: \
$(ECO3_PTE)/parasitics/%.spef: $(ECO3_PTE)/parasitics/nominal.spef scripts/spef_corner.py
	python3 scripts/spef_corner.py $< $@ --factor $(SPEF_FACTOR_$*)

# VIEWS
eco3-views: $(ECO3_PTE)/6_final.odb eco3-parasitics
	$(MAKE) --no-print-directory views PTE_BUILD=$(ECO3_PTE)

# HAND-OFF OF RELEASE 1.3
# The release 1.0 rules, on the ECO's block and the pair built on it. The committed copies of the views go to
# views/eco3, headed by the last commit of their sources, the ECOs' included.
eco3_handoff = $(MAKE) --no-print-directory $(1) HANDOFF=$(ECO3_HANDOFF) PTE_BUILD=$(ECO3_PTE) PAIR_BUILD=$(ECO3_PAIR) \
	VIEW_SOURCES="$(VIEW_SOURCES) eco/eco1 eco/eco2 eco/eco3"
eco3-handoff: eco3-views
	$(call eco3_handoff,handoff)
eco3-views-commit: eco3-handoff
	@mkdir -p views/eco3
	cp $(addprefix $(ECO3_HANDOFF)/views/,$(COMMITTED_NAMES)) views/eco3/
	@ls -l views/eco3
endif
endif
include mk/eco3_checks.mk
