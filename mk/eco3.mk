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
include mk/eco3_checks.mk
