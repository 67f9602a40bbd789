# Runs that the proposed benches add to the locked ones, by top module of the design
set proposed_runs {
    graupel_pte  {"+test=core_reset" "+test=register_reset" "+test=ring_reads" "+test=windows"}
    graupel_pair {"+test=history_reset" "+test=register_reset" "+test=ring_reads" "+test=windows"}
}

# The locked bench file of the same name, or its proposed copy where one exists
proc proposed_file {root file} {
    set copy [file join $root tests bench [file tail $file]]
    if {[file exists $copy]} {
        return $copy
    }
    return [file join $root $file]
}
