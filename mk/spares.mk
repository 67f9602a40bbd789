# SPARE DISTANCE
# From every logic cell to the nearest placed spare gate and spare flop, on the final layout. The bad runs take
# that layout once with the spares of the west third cut from their tie nets and once with the whole pool
# removed. Each must fail for its own reason.
SPARE_CHECKS ?= build/r4/spares
SPARE_LAYOUT ?= $(BUILD)/6_final.def
SPARE_REGION_CASE = tests/cases/spare_region_disconnected.tcl
SPARE_NONE_CASE = tests/cases/spare_pool_removed.tcl
spare_distance = SPARE_LAYOUT=$(1) SPARE_REPORT=$(SPARE_CHECKS)/$(2).txt SPARE_CASE=$(3) \
	$(PNR) scripts/spare_distance.tcl

.PHONY: spare-distance spare-distance-bad
spare-distance:
	@mkdir -p $(SPARE_CHECKS)
	$(call spare_distance,$(SPARE_LAYOUT),spare_distance,) 2>&1 | tee $(SPARE_CHECKS)/spare_distance.log

spare-distance-bad:
	@mkdir -p $(SPARE_CHECKS)
	region=0; $(call spare_distance,$(SPARE_LAYOUT),spare_distance_region,$(SPARE_REGION_CASE)) \
		> $(SPARE_CHECKS)/spare_distance_region.log 2>&1 || region=$$?; \
	none=0; $(call spare_distance,$(SPARE_LAYOUT),spare_distance_none,$(SPARE_NONE_CASE)) \
		> $(SPARE_CHECKS)/spare_distance_none.log 2>&1 || none=$$?; \
	grep -h '^case:' $(SPARE_CHECKS)/spare_distance_region.log $(SPARE_CHECKS)/spare_distance_none.log || true; \
	cat $(SPARE_CHECKS)/spare_distance_region.txt $(SPARE_CHECKS)/spare_distance_none.txt; \
	test $$region -ne 0 && grep -q '^FAILED: spare gate .* over' $(SPARE_CHECKS)/spare_distance_region.txt \
		&& grep -q '^FAILED: spare flop .* over' $(SPARE_CHECKS)/spare_distance_region.txt \
		&& test $$none -ne 0 && grep -q '^FAILED: no placed spare gate' $(SPARE_CHECKS)/spare_distance_none.txt \
		&& grep -q '^FAILED: no placed spare flop' $(SPARE_CHECKS)/spare_distance_none.txt
