# ECO 1: COUNTERS REDUCED BY A REGISTER WRITE
# Release 1.0's sources stay as they are. The ECO's RTL, model and bench changes are patches in eco/eco1/,
# applied in this order to a copy of rtl/ and tb/ under build/eco1/src. A patch that does not apply exactly
# stops the build.
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(wildcard $(addprefix eco/eco1/,rtl.patch model.patch tb.patch))

.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/applied
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@
