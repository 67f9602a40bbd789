# Lifts u_ch0 by 5 um off u_ch1, so that the instances no longer abut and the north margin falls under its
# least.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PAIR_MACRO_LEF)
read_db $::env(PAIR_GOOD_DB)
set inst [[ord::get_db_block] findInst u_ch0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 5000}]
$inst setPlacementStatus FIRM
write_db $::env(PAIR_RESULTS)/4_1_eco.odb
