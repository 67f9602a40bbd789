# PROBED RTL
# Release 1.2's top with the RTL expression of each source on a port of its own, complemented where the source
# net carries the complement. Called as: tclsh probe_top.tcl TOP_IN TOP_OUT
if {[info exists ::env(ECO3_SOURCE_LIST)]} {
    source $::env(ECO3_SOURCE_LIST)
} else {
    source [file join [file dirname [info script]] sources.tcl]
}
lassign $argv top_in top_out
set channel [open $top_in]
set text [read $channel]
close $channel

set ports {}
set assigns {}
foreach {name net polarity expression} $eco3_sources {
    append ports "  output wire         eco3_probe_$name,\n"
    set value [expr {$polarity eq "inverted" ? "~($expression)" : "($expression)"}]
    append assigns "  assign eco3_probe_$name = $value;\n"
}
set header "module graupel_pte #(\n  parameter int LANES = 2\n) (\n"
if {[string first $header $text] < 0} { error "probe_top: no graupel_pte header in $top_in" }
set text [string map [list $header "$header$ports"] $text]
set end [string last "\nendmodule" $text]
if {$end < 0} { error "probe_top: no endmodule in $top_in" }
set text "[string range $text 0 $end]\n  // SOURCE PROBES\n$assigns[string range $text [expr {$end + 1}] end]"
file mkdir [file dirname $top_out]
set channel [open $top_out w]
puts -nonewline $channel $text
close $channel
