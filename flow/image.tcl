read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Misc/Instances/names" visible true

# A routed picture shows the signal and clock wires over the macros, without the cells and fill below them.
if {[info exists ::env(IMAGE_ROUTES)] && $::env(IMAGE_ROUTES)} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
}
gui::set_display_controls "Misc/Instances/blockages" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$v / double($dbu)} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
