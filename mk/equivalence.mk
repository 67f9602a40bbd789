# EQUIVALENCE TO RELEASE 1.3 AND ACROSS THE POWER CHANGES
# Each proof synthesizes the RTL of one commit, taken from the history, and proves that netlist equal to the
# RTL of an earlier one (or to release 1.3's patched RTL, from release 1.3's tree). Release 2.0's RTL with ECO 1's
# and ECO 3's function written in, before any power change, is proved equal to release 1.3's. The bad run
# synthesizes that RTL with CLIPPED cleared first, where a clip meets a clearing write, and the proof must find
# the difference.
R2_ECO_COMMIT = 573100a
R13_RTL = $(patsubst rtl/%,$(R13)/build/eco3/src/rtl/%,$(RTL_FILES))
EQ_COMMITS = build/f150/equivalence
CLEAR_FIRST_PATCH = tests/cases/clipped_clear_first.patch

# commit_rtl COMMIT FOLDER PATCH: the commit's rtl/ in FOLDER/src, with PATCH applied if one is given
define commit_rtl
	git cat-file -e $(1)^{commit}
	rm -rf $(2)/src
	mkdir -p $(2)/src
	git archive $(1) rtl | tar -x -C $(2)/src
	$(if $(3),patch -d $(2)/src -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(3))
	$(MAKE) --no-print-directory synth BUILD=$(2) RTL_FILES="$(addprefix $(2)/src/,$(RTL_FILES))"
endef

.PHONY: equivalence-r13 equivalence-r13-bad
equivalence-r13:
	$(MAKE) --no-print-directory eco3-source
	$(call commit_rtl,$(R2_ECO_COMMIT),$(EQ_COMMITS)/$(R2_ECO_COMMIT),)
	$(MAKE) --no-print-directory equivalence-old EQ_OLD_RTL="$(R13_RTL)" EQ_OLD_DIR=$(EQ_COMMITS)/$(R2_ECO_COMMIT)/r13 \
		EQ_OLD_NETLIST=$(EQ_COMMITS)/$(R2_ECO_COMMIT)/1_synth.v

equivalence-r13-bad:
	$(MAKE) --no-print-directory eco3-source
	$(call commit_rtl,$(R2_ECO_COMMIT),$(EQ_COMMITS)/clear-first,$(CLEAR_FIRST_PATCH))
	status=0; $(MAKE) --no-print-directory equivalence-old EQ_OLD_RTL="$(R13_RTL)" \
		EQ_OLD_DIR=$(EQ_COMMITS)/clear-first/r13 EQ_OLD_NETLIST=$(EQ_COMMITS)/clear-first/1_synth.v \
		> $(EQ_COMMITS)/clear-first/equivalence.log 2>&1 || status=$$?; \
	grep -E 'Verdict|diagnosis' $(EQ_COMMITS)/clear-first/equivalence.log || true; \
	test $$status -ne 0 && $(EQ_REFUTED) $(EQ_COMMITS)/clear-first/r13/out/run.log

# POWER CHANGES
# Each change that leaves every register's function alone, proved against the RTL before it, with the macro pins
# that it moves left out: FROM:TO:PINS, pins joined by commas. The rescan change between R2_ECO_COMMIT and
# 3044b9f moves macro reads and is held to release 1.3 by the side-by-side run instead. The last step ends at
# this checkout's RTL.
POWER_STEPS = 3044b9f:bf8910e:A_WEN,A_REN bf8910e:HEAD:
word = $(word $(2),$(subst :, ,$(1)))

.PHONY: equivalence-power
equivalence-power:
	for step in $(POWER_STEPS); do \
		from=$$(echo $$step | cut -d: -f1); to=$$(echo $$step | cut -d: -f2); cut=$$(echo $$step | cut -d: -f3); \
		$(MAKE) --no-print-directory equivalence-commits EQ_FROM=$$from EQ_TO=$$to EQ_CUT="$${cut//,/ }" || exit 1; \
	done

# EQ_TO's netlist against EQ_FROM's RTL. HEAD stands for this checkout's RTL as it is.
EQ_FROM ?=
EQ_TO ?= HEAD
EQ_CUT ?=
EQ_PAIR = $(EQ_COMMITS)/$(EQ_FROM)-$(EQ_TO)

.PHONY: equivalence-commits
equivalence-commits:
	test -n "$(EQ_FROM)"
	$(if $(filter HEAD,$(EQ_TO)),$(MAKE) --no-print-directory synth BUILD=$(EQ_PAIR),\
		$(call commit_rtl,$(EQ_TO),$(EQ_PAIR),))
	git cat-file -e $(EQ_FROM)^{commit}
	rm -rf $(EQ_PAIR)/from
	mkdir -p $(EQ_PAIR)/from
	git archive $(EQ_FROM) rtl | tar -x -C $(EQ_PAIR)/from
	$(MAKE) --no-print-directory equivalence-old EQ_OLD_RTL="$(addprefix $(EQ_PAIR)/from/,$(RTL_FILES))" \
		EQ_OLD_DIR=$(EQ_PAIR)/proof EQ_OLD_NETLIST=$(EQ_PAIR)/1_synth.v EQ_OLD_CUT="$(EQ_CUT)"

# The same proof of this checkout's RTL against one earlier commit, as the power change records name it
EQ_STEP_FROM ?=
.PHONY: equivalence-step
equivalence-step:
	$(MAKE) --no-print-directory equivalence-commits EQ_FROM=$(EQ_STEP_FROM) EQ_TO=HEAD EQ_CUT="$(EQ_OLD_CUT)"
