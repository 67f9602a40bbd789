# Every delay cell on the worst hold paths of func_fast becomes the widest plain buffer that fits in its place,
# so that those paths lose their hold padding while every wire stays as extracted.
set buffers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_buf_* [$master getName]]} { lappend buffers [list [$master getWidth] [$master getName]] }
    }
}
set buffers [lsort -integer -decreasing -index 0 $buffers]

set swapped {}
foreach path [find_timing_paths -path_delay min -scenes func_fast -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || ![string match sg13g2_dlygate* [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        if {$name in $swapped} continue
        set width [[[[ord::get_db_block] findInst $name] getMaster] getWidth]
        foreach buffer $buffers {
            if {[lindex $buffer 0] > $width} continue
            puts [format "case: %s (%s) on the path from %s to %s at %+.3f ns becomes %s" $name \
                [get_property $cell ref_name] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] [get_property $path slack] [lindex $buffer 1]]
            replace_cell $cell [lindex $buffer 1]
            lappend swapped $name
            break
        }
    }
}
if {[llength $swapped] == 0} { error "case: no delay cell on the worst hold paths of func_fast" }
