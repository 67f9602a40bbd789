# RELEASES 1.0 TO 1.3
# Releases 1.0 to 1.3 are built from the sources of release 1.3's release commit, taken from this checkout's
# history into a tree of their own under build/r13 (RTL, bench, constraints, flow, ECO folders, view writers
# and make files), with that tree's build folder. ECO 1's and ECO 3's patches then apply to release 1.0's RTL
# and bench as they did, and release 2.0's changes to the flow and the view writers reach none of their
# layouts and views. A checkout without that commit stops here.
R13_COMMIT = 4d7212a
R13 = build/r13
R13_TREE = $(R13)/.tree-$(R13_COMMIT)
R13_VIEW_SOURCES = rtl constraints flow scripts tools designs Makefile mk

# The committed views of those releases name the last commit that changed their sources, as that tree's own
# make would read it from the history.
R13_SOURCE_COMMIT := $(shell git log -1 --format=%h $(R13_COMMIT) -- $(R13_VIEW_SOURCES) 2> /dev/null)
R13_MAKE = env -u DIE_SIZE -u FLOORPLAN_ARRANGEMENT $(MAKE) --no-print-directory -C $(R13) SOURCE_COMMIT=$(R13_SOURCE_COMMIT) \
	SIGNOFF_OUT=$(abspath build/signoff) THREADS=$(THREADS)

.PHONY: r13-tree
r13-tree: $(R13_TREE)
$(R13_TREE):
	git cat-file -e $(R13_COMMIT)^{commit} || { echo "r13: commit $(R13_COMMIT) is not in this checkout"; false; }
	find $(R13) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + 2> /dev/null || true
	mkdir -p $(R13)/build
	git archive $(R13_COMMIT) | tar -x -C $(R13)
	find $(R13) -path $(R13)/build -prune -o -exec touch -h -d '2026-01-01 00:00' {} +
	touch $@

# make r13-TARGET runs TARGET of release 1.3's make files in that tree, and ECO 1 to ECO 3 keep their own
# target names. That tree builds ECO 1's layout as make eco.
.PHONY: r13-%
r13-%: $(R13_TREE)
	test -n "$(R13_SOURCE_COMMIT)"
	$(R13_MAKE) $*

.PHONY: eco1 eco2 eco3
eco1 eco2 eco3: $(R13_TREE)
	test -n "$(R13_SOURCE_COMMIT)"
	$(R13_MAKE) $(patsubst eco1,eco,$@)
eco1-%: $(R13_TREE)
	$(R13_MAKE) $@
eco2-%: $(R13_TREE)
	$(R13_MAKE) $@
eco3-%: $(R13_TREE)
	$(R13_MAKE) $@
