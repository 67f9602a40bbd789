# MACRO ACCESS COUNT
# The workload run of the testbench with the macro counter bound into the design, in four states. The
# macros' clock pins are only seen with their timing paths off.
MACRO_COUNT_SIM = poppy sim -nospecify --threads 4 --seed 1 --timescale 1ns/1ps
