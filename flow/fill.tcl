# RULES FILE
# Written from the settings, with each shape laid along its layer's preferred direction.
set tech [ord::get_db_tech]
set entries {}
foreach {name gds_layer} $fill_layers {
    set prefix metal
    if {$name in $dense_fill_layers} { set prefix dense }
    if {$name eq "TopMetal1"} { set prefix top }
    set widths {}
    set heights {}
    foreach shape [set ${prefix}_fill_shapes] {
        lassign $shape along across
        if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
            lappend widths $along
            lappend heights $across
        } else {
            lappend widths $across
            lappend heights $along
        }
    }
    set clearance [set ${prefix}_fill_clearance]
    lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s,
        "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $name $gds_layer $name $clearance $fill_datatype [join $widths ", "] [join $heights ", "] \
        [set ${prefix}_fill_spacing] $clearance]
}
set channel [open $results/fill_rules.json w]
puts $channel "{\"layers\": {\n[join $entries ",\n"]\n}}"
close $channel

# FILL
set die [[ord::get_db_block] getDieArea]
density_fill -rules $results/fill_rules.json \
    -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
