# SIDE-BY-SIDE SIMULATION
# The simulator's Verilator front end, as sign-off runs the bench. The run script puts in @DIR@ (build folder),
# @TOP@ and @LIST@ (file list); SIDE_RUN starts the built bench, and the script adds the bench's plusargs.
SIDE_THREADS ?= 4
SIDE_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	-j $(SIDE_THREADS) --Mdir @DIR@/obj --top-module @TOP@ -o bench -f @LIST@
SIDE_RUN = @DIR@/obj/bench +verilator+seed+1
