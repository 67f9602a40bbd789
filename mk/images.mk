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

# HAND-OFF PICTURE
# The README's picture: the routed layout of the release that is handed off, drawn as the image target draws
# release 1.0's. It has no prerequisites, so that drawing it never starts a layout build.
HANDOFF_IMAGE_DEF ?= build/eco3/graupel_pte/6_final.def
HANDOFF_IMAGE ?= doc/graupel_pte_handoff.png

.PHONY: image-handoff
image-handoff:
	test -f $(HANDOFF_IMAGE_DEF) || { echo "image-handoff: no $(HANDOFF_IMAGE_DEF)"; false; }
	mkdir -p $(IMAGE_WORK)
	IMAGE_DEF=$(HANDOFF_IMAGE_DEF) IMAGE_PNG=$(abspath $(IMAGE_WORK))/handoff.png IMAGE_WIDTH=640 IMAGE_ROUTES=1 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/image.tcl \
		> $(IMAGE_WORK)/handoff.log 2>&1 || { tail -20 $(IMAGE_WORK)/handoff.log; false; }
	pngquant --force --output $(HANDOFF_IMAGE) 32 $(IMAGE_WORK)/handoff.png
	@echo "image-handoff: $(HANDOFF_IMAGE) from $(HANDOFF_IMAGE_DEF)"
