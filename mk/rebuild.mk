# REBUILD CHECK
# make rebuild-check builds the final layout of releases 1.0 to 3.0 in their trees and of release 4.0 from this
# checkout, as make signoff does, and holds the SHA-256 of each final DEF and GDS to the figures of the release
# records in runs/rebuild_sums.txt.
# It runs outside CI. On an empty build folder it rebuilds everything, and on a full one it checks the files
# that are there.
REBUILD_SUMS = runs/rebuild_sums.txt
REBUILD_DIR = build/rebuild
REBUILD_RELEASES = 1.0 1.1 1.2 1.3 2.0 3.0 4.0
REBUILD_TARGETS_1.0 = r13-gds
REBUILD_TARGETS_1.1 = r13-eco r13-eco1-gds
REBUILD_TARGETS_1.2 = r13-eco2 r13-eco2-gds
REBUILD_TARGETS_1.3 = r13-eco3 r13-eco3-gds
REBUILD_TARGETS_2.0 = r20-gds
REBUILD_TARGETS_3.0 = r30-gds
REBUILD_TARGETS_4.0 = gds
REBUILD_LAYOUTS = $(R13)/build/graupel_pte $(R13)/build/eco1/graupel_pte $(R13)/build/eco2/graupel_pte \
	$(R13)/build/eco3/graupel_pte $(R20)/build/r2/graupel_pte $(R30)/build/f150/graupel_pte build/r4/graupel_pte
REBUILD_FILES = $(foreach layout,$(REBUILD_LAYOUTS),$(layout)/6_final.def $(layout)/6_final.gds)

# Every file above must have a line in the table, with a figure or marked as having none in its record.
rebuild_check = python3 scripts/rebuild_check.py --sums $(1) --records runs --root $(2) \
	$(addprefix --file ,$(REBUILD_FILES)) --report $(3)

# Each release builds in a make of its own, with its log, time and largest process. A failed build stops
# none of the later ones, so the check still reports every file.
.PHONY: rebuild-check rebuild-check-bad
rebuild-check:
	@mkdir -p $(REBUILD_DIR)
	@failed=; \
	$(foreach release,$(REBUILD_RELEASES), \
		log=$(REBUILD_DIR)/release-$(release).log; \
		echo "$$(date -u +%H:%M:%S) release $(release): make $(REBUILD_TARGETS_$(release))"; \
		/usr/bin/time -f '%e %M' -o $$log.time $(MAKE) --no-print-directory $(REBUILD_TARGETS_$(release)) > $$log 2>&1 \
			|| { failed="$$failed $(release)"; tail -n 8 $$log; }; \
		read seconds kilobytes < <(tail -n 1 $$log.time); \
		awk -v seconds="$$seconds" -v kilobytes="$$kilobytes" \
			'BEGIN { printf "  %.1f min, largest process %.2f GB\n", seconds / 60, kilobytes / 1048576 }';) \
	echo "$$(date -u +%H:%M:%S) comparing"; \
	status=0; $(call rebuild_check,$(REBUILD_SUMS),.,$(REBUILD_DIR)/rebuild_check.txt) || status=$$?; \
	test -z "$$failed" || echo "rebuild-check: the build failed for release$$failed"; \
	test $$status -eq 0 && test -z "$$failed"

# BAD INPUTS
# Each must fail for its own reason: a table with one digit of release 1.3's DEF sum changed, a table without
# the line that marks release 2.0's GDS as having no figure, and a copy of the rebuilt files in which release
# 2.0's DEF has one byte changed and release 1.3's DEF is missing.
REBUILD_BAD = $(REBUILD_DIR)/bad
REBUILD_BAD_DEF = $(R20)/build/r2/graupel_pte/6_final.def
REBUILD_MISSING_DEF = $(R13)/build/eco3/graupel_pte/6_final.def
rebuild-check-bad:
	@rm -rf $(REBUILD_BAD) && mkdir -p $(REBUILD_BAD)
	@echo "one digit changed in tests/cases/rebuild_sums_bad.txt:"
	@status=0; $(call rebuild_check,tests/cases/rebuild_sums_bad.txt,.,$(REBUILD_BAD)/digit.txt) > /dev/null \
		|| status=$$?; \
	grep -A 4 '^FAIL .*eco3/graupel_pte/6_final.def' $(REBUILD_BAD)/digit.txt; \
	test $$status -eq 1 && grep -q 'figure not found in Release 2.0 run, .*; changed in its first 16 digits$$' \
		$(REBUILD_BAD)/digit.txt

	@echo "no line for release 2.0's GDS in tests/cases/rebuild_sums_unmarked.txt:"
	@status=0; $(call rebuild_check,tests/cases/rebuild_sums_unmarked.txt,.,$(REBUILD_BAD)/unmarked.txt) > /dev/null \
		|| status=$$?; \
	grep -A 2 '^FAIL .*r2/graupel_pte/6_final.gds' $(REBUILD_BAD)/unmarked.txt; \
	test $$status -eq 1 && grep -q 'unchecked: no line of tests/cases/rebuild_sums_unmarked.txt names it' \
		$(REBUILD_BAD)/unmarked.txt

	@for file in $(REBUILD_FILES); do \
		test -f $$file || { echo "rebuild-check-bad: $$file is not built"; exit 1; }; \
		mkdir -p $(REBUILD_BAD)/tree/$$(dirname $$file); \
		ln -s $(abspath .)/$$file $(REBUILD_BAD)/tree/$$file; \
	done
	@rm $(REBUILD_BAD)/tree/$(REBUILD_BAD_DEF) $(REBUILD_BAD)/tree/$(REBUILD_MISSING_DEF)
	@cp $(REBUILD_BAD_DEF) $(REBUILD_BAD)/tree/$(REBUILD_BAD_DEF)

# A byte halfway through the DEF becomes another digit, which makes no other change.
	@copy=$(REBUILD_BAD)/tree/$(REBUILD_BAD_DEF); offset=$$(($$(stat -c %s $$copy) / 2)); \
	byte=$$(dd if=$$copy bs=1 skip=$$offset count=1 2> /dev/null); \
	printf '%s' $$([ "$$byte" = 1 ] && echo 2 || echo 1) | dd of=$$copy bs=1 seek=$$offset conv=notrunc 2> /dev/null; \
	cmp -l $(REBUILD_BAD_DEF) $$copy > $(REBUILD_BAD)/changed_byte.txt || true; \
	echo "release 2.0's DEF with byte $$(cat $(REBUILD_BAD)/changed_byte.txt) (position, old and new in octal)" \
		"and release 1.3's DEF missing:"; \
	test $$(wc -l < $(REBUILD_BAD)/changed_byte.txt) -eq 1
	@status=0; $(call rebuild_check,$(REBUILD_SUMS),$(REBUILD_BAD)/tree,$(REBUILD_BAD)/tree.txt) > /dev/null \
		|| status=$$?; \
	grep -A 4 '^FAIL .*\(r2\|eco3\)/graupel_pte/6_final.def' $(REBUILD_BAD)/tree.txt; \
	test $$status -eq 1 && test $$(grep -c 'note .*changed in its first 16 digits$$' $(REBUILD_BAD)/tree.txt) -eq 1 \
		&& test $$(grep -c 'note .*file missing$$' $(REBUILD_BAD)/tree.txt) -eq 2
	@echo "rebuild-check-bad: each bad input failed as it must"
