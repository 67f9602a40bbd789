# The whole spare pool is taken out of the layout, as in a release without spares. The check must then find
# no placed spare gate and no placed spare flop.
set block [ord::get_db_block]
set removed 0
dict for {name kind} [spare_cells $block] {
    odb::dbInst_destroy [$block findInst $name]
    incr removed
}
puts "case: $removed spare gates, flops and tie cells removed"
