# CELL AREA
# The cell area of the netlist, the first placement, the clock tree stage and the final layout of BUILD, by
# class, and beside CELL_AREA_BASE's where that names a second build folder. Every cell must match a rule.
# The bad run takes a layout with one cell that no rule names and must fail on it.
CELL_AREA_BASE ?=
CELL_AREA_REPORT = $(REPORTS)/cell_area.txt
CELL_AREA_CASE = tests/cases/cell_area_unclassified.def
cell_area = TOP=$(TOP) CELL_AREA_BUILD=$(BUILD) CELL_AREA_REPORT=$(1) CELL_AREA_BASE=$(2) CELL_AREA_STAGES="$(3)" \
	$(PNR) scripts/cell_area.tcl

.PHONY: cell-area cell-area-bad
cell-area:
	@mkdir -p $(REPORTS) $(LOGS)
	$(call cell_area,$(CELL_AREA_REPORT),$(CELL_AREA_BASE),) > $(LOGS)/cell_area.log 2>&1 \
		|| { tail -20 $(LOGS)/cell_area.log; exit 1; }
	cat $(CELL_AREA_REPORT)

cell-area-bad:
	@mkdir -p $(REPORTS) $(LOGS)
	status=0; $(call cell_area,$(REPORTS)/cell_area_bad.txt,,final $(CELL_AREA_CASE)) \
		> $(LOGS)/cell_area_bad.log 2>&1 || status=$$?; \
	cat $(REPORTS)/cell_area_bad.txt; \
	test $$status -ne 0 && grep -q '^FAILED: build final: 1 cells unclassified, first {split7 (sg13g2_buf_2)}' \
		$(REPORTS)/cell_area_bad.txt

# WEAK DRIVERS
# Size-1 drivers on the worst setup paths of the routed layout at the slow corner, where they drive more than
# WEAK_LOAD fF or WEAK_WIRE um of wire, with each stage's delay, slew, load and wire length.
WEAK_PATHS ?= 20
WEAK_LOAD ?= 30
WEAK_WIRE ?= 200
.PHONY: weak-drivers
weak-drivers:
	@mkdir -p $(REPORTS) $(LOGS)
	WEAK_DB=$(BUILD)/6_final.odb WEAK_SPEF=$(BUILD)/parasitics/slow.spef WEAK_REPORT=$(REPORTS)/weak_drivers.txt \
		WEAK_PATHS=$(WEAK_PATHS) WEAK_LOAD=$(WEAK_LOAD) WEAK_WIRE=$(WEAK_WIRE) \
		$(PNR) scripts/weak_drivers.tcl > $(LOGS)/weak_drivers.log 2>&1 \
		|| { tail -20 $(LOGS)/weak_drivers.log; exit 1; }
	cat $(REPORTS)/weak_drivers.txt
