read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(PAIR_MACRO_LEF)
read_def $::env(IMAGE_DEF)

# The macros' abstracts block every layer, so their blockages are left out and only their outlines show
# under the pair's own cells, wires and TopMetal2 straps.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Misc/Instances/blockages" visible false
gui::set_display_controls "Misc/Instances/names" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$v / double($dbu)} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
