IMAGE_WORK = build/r4/images

# HAND-OFF PICTURE
# Release 2.0's routed layout, from its tree, drawn as the image target draws a routed layout. It has no
# prerequisites, so that drawing it never starts a layout build.
HANDOFF_IMAGE_DEF ?= build/r20/build/r2/graupel_pte/6_final.def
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
