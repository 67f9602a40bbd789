foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ROUTED CONSTRAINTS
# The port budgets count from the routed tree's mean clock arrival, and the written file holds the
# resulting reference pins, so it needs neither the constraints' helper procedures nor their sourced files.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)
