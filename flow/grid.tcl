source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_scan

# SUPPLY NETS
# Both SRAM supplies, periphery and array, join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps over the whole core, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring their supplies up on Metal4 columns. Metal5 straps cross them and reach up to TopMetal1.
# The grid's own halo is kept narrow: a halo as wide as the placement halo removed the core grid's vias from
# the first rail beside each macro, which then fed its row from one end and dropped 10% on VSS.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}] -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
flow_hook grid
save_stage 2_3_grid
