# A clock tree with one register clocked late: two delay cells ahead of the first scan flop's clock pin put it
# about 1.2 ns behind the rest, past the insertion window and the skew limit.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} break
}
set pin [$inst findITerm CLK]
set net [$pin getNet]
set box [$inst getBBox]
foreach i {0 1} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_clock_delay_$i]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set late [odb::dbNet_create $block late_clock_$i]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $late
    $pin disconnect
    $pin connect $late
    set net $late
}
puts "case: [$inst getName] clocked through two delay cells"

# The first macro's clock pin is also taken off the tree, so that one SRAM sink goes missing.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
[$inst findITerm A_CLK] disconnect
puts "case: [$inst getName]/A_CLK taken off the clock tree"
