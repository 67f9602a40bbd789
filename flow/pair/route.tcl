source [file join [file dirname [info script]] load.tcl]
read_views
load_stage 3_place {slow fast}
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100
detailed_placement
global_route -start_incremental
global_route -end_incremental

# FILL AND DETAILED ROUTE
# Plain fill cells only, since the kit's decap cells break M1.b.
filler_placement $fill_cells
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
if {[check_antennas -report_file $reports/antenna.rpt] > 0} {
    repair_antennas $diode_cell
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
}

# CHAIN LINKS
# u_ch0's cho_ pins touch u_ch1's chi_ pins, so the router leaves those nets without metal. Each gets a short
# Metal4 wire across the abutment, inside both pins, so that extraction sees the link joined.
set block [ord::get_db_block]
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set half [dbu 0.25]
foreach iterm [[$block findInst u_ch0] getITerms] {
    if {![string match cho_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal4 ROUTED
    $encoder addPoint $x [expr {$y - $half}]
    $encoder addPoint $x [expr {$y + $half}]
    $encoder end
}
save_stage 4_route
