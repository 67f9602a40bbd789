# Deliberate bad input: ECO 3's source list with the nets of the two address decodes swapped, so that
# status_low names the net of address 0x00 and id_low that of 0x20. The proof of the sources must fail.
source eco/eco3/sources.tcl
set status [expr {[lsearch -exact $eco3_sources status_low] + 1}]
set id [expr {[lsearch -exact $eco3_sources id_low] + 1}]
set status_net [lindex $eco3_sources $status]
lset eco3_sources $status [lindex $eco3_sources $id]
lset eco3_sources $id $status_net
