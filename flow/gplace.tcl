source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_grid
apply_pin_budgets

# GLOBAL PLACEMENT
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
buffer_ports -inputs -outputs

# Port buffers are held at their pins while the placer runs, so that each port path starts or ends at the
# edge. The chain's pin-to-register paths then stay short although their budgets leave them slack.
set block [ord::get_db_block]
set core [$block getCoreArea]
set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $inst in $held} continue
        set box [$inst getBBox]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$box getDX])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$box getDY])}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
source $flow_dir/read_registers.tcl
source $flow_dir/spares.tcl
reserve_band_spares
global_placement -timing_driven -skip_io -density $place_density
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && $density > 0.0 && $density < 100.0} { odb::dbBlockage_destroy $blockage }
}
foreach inst $held { $inst setPlacementStatus PLACED }
flow_hook global_placement
place_spare_pool

source $flow_dir/scan_stitch.tcl
save_stage 3_1_gplace
