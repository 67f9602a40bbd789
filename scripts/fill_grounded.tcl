read_db $::env(FILL_DB)
set block [ord::get_db_block]

# FILL AS GROUND
# Each fill shape becomes a VSS wire, so that an extraction that reads no fill counts it as grounded metal.
# Grounded fill couples more than floating fill, so timing on this layout bounds the fill's effect.
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set count 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    odb::dbFill_destroy $fill
    incr count
}
puts "fill grounded: $count shapes"
write_def $::env(FILL_DEF)
