lassign $argv netlist reports source
file mkdir $reports

# The slow corner, standard cells first for the units, and graupel_pte's view last, which makes each
# instance a cell of its own.
foreach lib $::env(PAIR_LIBS_SLOW) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
set_thread_count $::env(THREADS)

read_rtl -top graupel_pair $source
synthesize
report_results > $reports/synth_results.txt
write_netlist $netlist
