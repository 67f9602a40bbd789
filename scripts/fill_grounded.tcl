# Fill shapes become VSS wires, so that extraction counts them as grounded metal. This bounds the effect of
# the floating fill on timing from above: extraction does not read fill at all.
read_db $::env(FILL_DB)
set block [ord::get_db_block]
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
