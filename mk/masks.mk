# MASK REPORT
# The GDS layers in which release 1.3 differs from release 1.2, from a flat XOR of the two final layouts, for
# the mask order of a metal-only change. The bad run adds one Metal1 box to release 1.2's GDS, which must come
# out as the only change with the box's area, and gives the script a missing file, a file without a top cell,
# another top cell than the other file or than the block's, and another database unit, each of which it must
# refuse.
MASK_CHECKS = build/eco3-checks/masks
MASK_BEFORE ?= build/eco2/graupel_pte/6_final.gds
MASK_AFTER ?= build/eco3/graupel_pte/6_final.gds
MASK_THREADS ?= 4
MASK_CASE = tests/cases/mask_extra_metal1.py
MASK_DIFF = python3 scripts/mask_diff.py --threads $(MASK_THREADS)

.PHONY: eco3-masks eco3-masks-bad
eco3-masks:
	@mkdir -p $(MASK_CHECKS)
	$(MASK_DIFF) --top $(TOP) $(MASK_BEFORE) $(MASK_AFTER) --report $(MASK_CHECKS)/mask_report.txt 2>&1 \
		| tee $(MASK_CHECKS)/mask_report.log

eco3-masks-bad:
	@mkdir -p $(MASK_CHECKS)/bad
	rm -f $(MASK_CHECKS)/bad/missing.gds $(MASK_CHECKS)/bad/*.txt
	python3 $(MASK_CASE) $(MASK_BEFORE) $(MASK_CHECKS)/bad | tee $(MASK_CHECKS)/bad/case.log
	$(MASK_DIFF) --top $(TOP) $(MASK_BEFORE) $(MASK_CHECKS)/bad/extra_metal1.gds \
		--report $(MASK_CHECKS)/bad/extra_metal1.txt > $(MASK_CHECKS)/bad/extra_metal1.log 2>&1 || { tail -5 $(MASK_CHECKS)/bad/extra_metal1.log; false; }
	awk '$$3 == "changed" || /^summary/' $(MASK_CHECKS)/bad/extra_metal1.txt
	area=$$(sed -n 's/^case: .* area \([0-9.]*\) um2$$/\1/p' $(MASK_CHECKS)/bad/case.log); \
	awk -v area=$$area '$$3 == "changed" { changed++; found = $$1 == "8/0" && $$4 == area && $$5 == 1 } \
		END { exit !(changed == 1 && found) }' $(MASK_CHECKS)/bad/extra_metal1.txt
	count=0; for case in 'missing|no file|' 'no_top|no top cell|' 'other_top|top cells differ|' \
		'other_top|top cell $(TOP)_other .*, not $(TOP)$$|--top $(TOP)' 'finer_dbu|database units differ|'; do \
		IFS='|' read name pattern options <<< "$$case"; \
		count=$$((count + 1)); report=$(MASK_CHECKS)/bad/refused_$$count.txt; \
		status=0; $(MASK_DIFF) $$options $(MASK_BEFORE) $(MASK_CHECKS)/bad/$$name.gds --report $$report \
			> /dev/null 2>&1 || status=$$?; \
		cat $$report; \
		test $$status -ne 0 && grep -q "^FAILED: $$pattern" $$report || exit 1; \
	done
