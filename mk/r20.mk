# RELEASE 2.0
# Release 2.0 is built from the sources of its release commit, taken from this checkout's history into a tree
# of its own under build/r20, with that tree's build folder, as releases 1.0 to 1.3 are from release 1.3's. The
# derivative's changes to the RTL, constraints, flow and view writers then reach none of its layouts and views.
# Its frozen start is release 1.3's final layout from the tree under build/r13, which both share. A checkout
# without the commit stops here.
R20_COMMIT = 84a9133
R20 = build/r20
R20_TREE = $(R20)/.tree-$(R20_COMMIT)

# This checkout exports its outline and arrangement to the flow, and a tree's make would take them in place of
# its own defaults, so they are cleared for its runs.
# Its committed views name the last commit that changed their sources, as that tree's own make would read it
# from the history.
R20_SOURCE_COMMIT := $(shell git log -1 --format=%h $(R20_COMMIT) -- $(R13_VIEW_SOURCES) 2> /dev/null)
R20_MAKE = env -u DIE_SIZE -u FLOORPLAN_ARRANGEMENT GIT_DIR=$(abspath .git) $(MAKE) --no-print-directory -C $(R20) SOURCE_COMMIT=$(R20_SOURCE_COMMIT) \
	SIGNOFF_OUT=$(abspath build/signoff) THREADS=$(THREADS) R13=$(abspath $(R13))

.PHONY: r20-tree
r20-tree: $(R20_TREE)
$(R20_TREE):
	git cat-file -e $(R20_COMMIT)^{commit} || { echo "r20: commit $(R20_COMMIT) is not in this checkout"; false; }
	find $(R20) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + 2> /dev/null || true
	mkdir -p $(R20)/build
	git archive $(R20_COMMIT) | tar -x -C $(R20)
	find $(R20) -path $(R20)/build -prune -o -exec touch -h -d '2026-01-01 00:00' {} +
	touch $@

# make r20-TARGET runs TARGET of release 2.0's make files in that tree.
.PHONY: r20-%
r20-%: $(R20_TREE)
	test -n "$(R20_SOURCE_COMMIT)"
	$(R20_MAKE) $*
