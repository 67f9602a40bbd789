# SPARE DISTANCE
# From every logic cell to the nearest placed spare gate and spare flop, on the final layouts of releases 1.2
# and 1.3. On 1.3 the cells that ECO 3 put to use are logic cells, and the distance is taken to the pool that
# is left. The bad run takes a layout with the spares of the west third cut from their tie nets, and release
# 1.1's layout, which has no spares. Each must fail for its own reason.
SPARE_CHECKS ?= build/eco2-checks
SPARE_CHECKS_ECO3 ?= build/eco3-checks
SPARE_LAYOUT_ECO2 ?= build/eco2/graupel_pte/6_final.def
SPARE_LAYOUT_ECO3 ?= build/eco3/graupel_pte/6_final.def
SPARE_LAYOUT_BAD ?= $(SPARE_LAYOUT_ECO2)
SPARE_LAYOUT_NONE = build/eco1/graupel_pte/6_final.def
SPARE_REGION_CASE = tests/cases/spare_region_disconnected.tcl
spare_distance = SPARE_LAYOUT=$(1) SPARE_REPORT=$(SPARE_CHECKS)/$(2).txt SPARE_CASE=$(3) \
	$(PNR) scripts/spare_distance.tcl

.PHONY: spare-distance-eco2 spare-distance-eco3 spare-distance-bad
spare-distance-eco2:
	@mkdir -p $(SPARE_CHECKS)
	$(call spare_distance,$(SPARE_LAYOUT_ECO2),spare_distance,) 2>&1 | tee $(SPARE_CHECKS)/spare_distance.log

spare-distance-eco3: SPARE_CHECKS = $(SPARE_CHECKS_ECO3)
spare-distance-eco3:
	@mkdir -p $(SPARE_CHECKS)
	$(call spare_distance,$(SPARE_LAYOUT_ECO3),spare_distance,) 2>&1 | tee $(SPARE_CHECKS)/spare_distance.log

spare-distance-bad:
	@mkdir -p $(SPARE_CHECKS)
	region=0; $(call spare_distance,$(SPARE_LAYOUT_BAD),spare_distance_region,$(SPARE_REGION_CASE)) \
		> $(SPARE_CHECKS)/spare_distance_region.log 2>&1 || region=$$?; \
	none=0; $(call spare_distance,$(SPARE_LAYOUT_NONE),spare_distance_none,) \
		> $(SPARE_CHECKS)/spare_distance_none.log 2>&1 || none=$$?; \
	grep -h '^case:' $(SPARE_CHECKS)/spare_distance_region.log || true; \
	cat $(SPARE_CHECKS)/spare_distance_region.txt $(SPARE_CHECKS)/spare_distance_none.txt; \
	test $$region -ne 0 && grep -q '^FAILED: spare gate .* over' $(SPARE_CHECKS)/spare_distance_region.txt \
		&& grep -q '^FAILED: spare flop .* over' $(SPARE_CHECKS)/spare_distance_region.txt \
		&& test $$none -ne 0 && grep -q '^FAILED: no placed spare gate' $(SPARE_CHECKS)/spare_distance_none.txt \
		&& grep -q '^FAILED: no placed spare flop' $(SPARE_CHECKS)/spare_distance_none.txt
