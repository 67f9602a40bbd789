source [file join [file dirname [info script]] .. scripts spares.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# The Liberty marks the flops' clock pins, which the kit's LEF gives as signal pins. The spare search needs
# them to accept a spare flop's clock on a tree net.
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# CELLS OF THE START LAYOUT
# Names are compared without the DEF escapes, which the two readers may keep differently.
set start {}
set channel [open $::env(IMAGE_START_DEF)]
set section 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set section 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$section && [regexp {^\s*-\s+(\S+)\s} $line -> name]} { dict set start [string map {\\ {}} $name] 1 }
}
close $channel
if {[dict size $start] == 0} { error "image: no components in $::env(IMAGE_START_DEF)" }

# ADDED CELLS AND SPARES
# Fillers are put back by every ECO under new names, so only cells with a function count as added. A cell of
# the start layout's pool that is no longer a spare has been put to use in place.
set spares [spare_cells $block]
set in_use [pool_cells_in_use $block $spares]
set added_colour 1                      ;# highlight group, yellow
set spare_colour 2                      ;# cyan
set used_colour 3                       ;# magenta
set added 0
set spare_count 0
set used_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    set name [$inst getName]
    set started [dict exists $start [string map {\\ {}} $name]]
    if {[dict exists $spares $name]} {
        gui::highlight_inst $name $spare_colour
        incr spare_count
    } elseif {!$started} {
        gui::highlight_inst $name $added_colour
        incr added
    } elseif {[dict exists $in_use $name]} {
        gui::highlight_inst $name $used_colour
        incr used_count
    }
}
puts "image: $added added cells, $spare_count spare cells, $used_count spare cells put to use"

# Released cells and wires are left out, so that the highlighted cells stand out on black among the macro
# outlines.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true

set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$v / double($dbu)} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
