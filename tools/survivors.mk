# SURVIVOR RUNS
# The simulator's Verilator front end, as sign-off runs the bench. The run script puts in @DIR@ (build folder),
# @TOP@ and @LIST@ (file list); SURV_RUN starts the built bench from all ones, as sign-off's mutant runs do, so
# that registers without a reset start equal in both copies.
SURV_THREADS ?= 2
SURV_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(SURV_THREADS) --Mdir @DIR@/obj --top-module @TOP@ -o bench -f @LIST@
SURV_RUN = @DIR@/obj/bench +verilator+seed+1 +verilator+rand+reset+1

# SURVIVOR PROOFS
# eqcheck on one survivor patch against the RTL, from reset (tools/survivor_proof.tcl); SURV_PROOF_WALL_S is the
# search budget of each proof.
SURV_PROOF = tclsh tools/survivor_proof.tcl
SURV_PROOF_WALL_S ?= 1200
export SURV_PROOF_WALL_S
