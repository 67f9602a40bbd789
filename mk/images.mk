# PICTURES AFTER AN ECO
# The final layout of each ECO, with the cells that its start layout does not name in yellow, the spare cells
# in cyan and the spares that it put to use in magenta. Each picture is cut to 32 colours to keep it small.
IMAGE_WORK = build/images
image_eco = mkdir -p $(IMAGE_WORK); \
	IMAGE_DEF=$(1) IMAGE_START_DEF=$(2) IMAGE_PNG=$(abspath $(IMAGE_WORK))/$(3).png IMAGE_WIDTH=640 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/image_eco.tcl \
		> $(IMAGE_WORK)/$(3).log 2>&1 || { tail -20 $(IMAGE_WORK)/$(3).log; false; }; \
	grep '^image:' $(IMAGE_WORK)/$(3).log; \
	pngquant --force --output $@ 32 $(IMAGE_WORK)/$(3).png

.PHONY: image-eco1 image-eco2 image-eco3
image-eco1: doc/graupel_pte_eco1.png
doc/graupel_pte_eco1.png: build/eco1/graupel_pte/6_final.def $(BUILD)/6_final.def flow/image_eco.tcl scripts/spares.tcl
	$(call image_eco,build/eco1/graupel_pte/6_final.def,$(BUILD)/6_final.def,eco1)

image-eco2: doc/graupel_pte_eco2.png
doc/graupel_pte_eco2.png: build/eco2/graupel_pte/6_final.def build/eco1/graupel_pte/6_final.def flow/image_eco.tcl \
		scripts/spares.tcl
	$(call image_eco,build/eco2/graupel_pte/6_final.def,build/eco1/graupel_pte/6_final.def,eco2)

image-eco3: doc/graupel_pte_eco3.png
doc/graupel_pte_eco3.png: $(ECO3_PTE)/6_final.def $(ECO2_PTE)/6_final.def flow/image_eco.tcl scripts/spares.tcl
	$(call image_eco,$(ECO3_PTE)/6_final.def,$(ECO2_PTE)/6_final.def,eco3)
