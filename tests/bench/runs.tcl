# The locked benches run the design files' runs as they stand. The checks taken in with them at the lock change
# are parts of the run named beside them, after that run's first part, and can also be run alone with +test=PART.
set bench_parts {
    graupel_pte  {core_reset resets register_reset crossing ring_reads chain windows lengths}
    graupel_pair {history_reset core_reset register_reset reg_reset ring_reads stall windows shapes}
}

# The bench file of the same name in FOLDER where it holds one, else the locked one in tb/
proc bench_file {root folder file} {
    set copy [file join $folder [file tail $file]]
    if {[file exists $copy]} {
        return [file normalize $copy]
    }
    return [file join $root tb [file tail $file]]
}
