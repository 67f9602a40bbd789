# LOCKED BENCH AT EITHER LANE COUNT
# The simulator's Verilator front end, as sign-off runs the bench. The run script puts in @DIR@ (build folder),
# @TOP@ and @LIST@ (file list); LANES_RUN starts the built bench, and the script adds the run's plusargs.
LANES_THREADS ?= 3
LANES_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(LANES_THREADS) --Mdir @DIR@/obj --top-module @TOP@ -o bench -f @LIST@
LANES_RUN = @DIR@/obj/bench +verilator+seed+1
