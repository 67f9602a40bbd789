source [file join [file dirname [info script]] load.tcl]
load_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Every flop becomes its scan twin with the same connections and SCE on scan_en. SCD stays open until the
# chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]
        && ![string match sg13g2_*lgcp* [$master getName]]} {
        puts "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        incr plain
    }
}
puts "scan swap: $swapped flops swapped"
if {$plain > 0} { error "scan swap: $plain sequential cells left without scan" }

flow_hook scan_swap
save_stage 2_2_scan
