# The proposed benches run the design files' runs as they stand. Each check that they add is a part of the run
# named beside it, after that run's locked part, and can also be run alone with +test=PART.
set proposed_parts {
    graupel_pte  {core_reset resets register_reset crossing ring_reads chain windows lengths}
    graupel_pair {history_reset core_reset register_reset reg_reset ring_reads stall windows shapes}
}

# The locked bench file of the same name, or its proposed copy where one exists
proc proposed_file {root file} {
    set copy [file join $root tests bench [file tail $file]]
    if {[file exists $copy]} {
        return $copy
    }
    return [file join $root $file]
}
