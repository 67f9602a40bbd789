# RELEASE 3.0
# Release 3.0 is built from the sources of its release commit, taken from this checkout's history into a tree
# of its own under build/r30, with that tree's build folder, as release 2.0 is from its own. Release 4.0's
# changes to the outline, the flow and the make files then reach none of its layouts and views. That tree's
# make keeps a tree of release 2.0 of its own inside its build folder, from which its proofs and side-by-side
# runs take release 2.0's RTL. A checkout without the commit stops here.
R30_COMMIT = a000640
R30 = build/r30
R30_TREE = $(R30)/.tree-$(R30_COMMIT)

# This checkout exports its outline and arrangement to the flow, and a tree's make would take them in place of
# its own defaults, so they are cleared for its runs.
# Its committed views name the last commit that changed their sources, as that tree's own make would read it
# from the history.
R30_SOURCE_COMMIT := $(shell git log -1 --format=%h $(R30_COMMIT) -- $(R13_VIEW_SOURCES) 2> /dev/null)
R30_MAKE = env -u DIE_SIZE -u FLOORPLAN_ARRANGEMENT GIT_DIR=$(abspath .git) $(MAKE) --no-print-directory -C $(R30) \
	SOURCE_COMMIT=$(R30_SOURCE_COMMIT) SIGNOFF_OUT=$(abspath build/signoff) THREADS=$(THREADS)

.PHONY: r30-tree
r30-tree: $(R30_TREE)
$(R30_TREE):
	git cat-file -e $(R30_COMMIT)^{commit} || { echo "r30: commit $(R30_COMMIT) is not in this checkout"; false; }
	find $(R30) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + 2> /dev/null || true
	mkdir -p $(R30)/build
	git archive $(R30_COMMIT) | tar -x -C $(R30)
	find $(R30) -path $(R30)/build -prune -o -exec touch -h -d '2026-01-01 00:00' {} +
	touch $@

# make r30-TARGET runs TARGET of release 3.0's make files in that tree.
.PHONY: r30-%
r30-%: $(R30_TREE)
	test -n "$(R30_SOURCE_COMMIT)"
	$(R30_MAKE) $*
