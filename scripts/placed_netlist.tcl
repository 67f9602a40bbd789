read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST)

# EQUIVALENCE COPY
# The RTL ties the scan outputs low and the layout drives them from the chains, so the copy that is compared
# with the RTL has no scan outputs. The database on disk keeps them, since it is not written back.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
}
if {$removed != 8} { error "placed netlist: expected 8 scan outputs, found $removed" }
write_verilog $::env(NETLIST_NO_SCAN_OUT)
