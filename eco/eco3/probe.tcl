# PROBED NETLIST
# Release 1.2's final netlist with each source net brought out on a port of its own, and without the scan
# outputs, which the RTL ties low.
if {[info exists ::env(ECO3_SOURCE_LIST)]} { source $::env(ECO3_SOURCE_LIST) } else { source eco/eco3/sources.tcl }
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
}
if {$removed != 8} { error "probe: expected 8 scan outputs, found $removed" }
foreach {name net polarity expression} $eco3_sources {
    set found [$block findNet $net]
    if {$found eq "NULL"} { error "probe: source $name, net $net, is not in the layout" }
    set bterm [odb::dbBTerm_create $found eco3_probe_$name]
    $bterm setIoType OUTPUT
}
write_verilog $::env(PROBE_NETLIST)
