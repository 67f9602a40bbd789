# Spare cells are found by their connections, not by their names. A tie net is a net driven by a tie cell. A
# spare gate has every input on a tie net and no load on any output. A spare flop is the same except for its
# clock pin, which may sit on a clock net. A tie cell is a spare when every load of its net is a spare. A
# spare put to use drives a load or reads a signal, so it counts as a functional cell again.
set ::spare_tie_masters {sg13g2_tielo sg13g2_tiehi}

proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::spare_tie_masters} { return 1 }
    }
    return 0
}

# The kit's abstracts mark no pin as a clock. A clock pin is therefore the one that the Liberty view marks,
# where that view has been read, and otherwise an input on a clock net of the tree.
proc clock_input {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists ::spare_clock_pin($key)]} {
        set ::spare_clock_pin($key) ""
        foreach pin [get_lib_pins -quiet */$key] { set ::spare_clock_pin($key) [get_property $pin is_clock] }
    }
    if {$::spare_clock_pin($key) ne ""} { return $::spare_clock_pin($key) }
    set net [$iterm getNet]
    expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}

proc open_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

# Returns a dict from each spare's name to gate, flop or tie.
proc spare_cells {block} {
    set spares {}
    set ties {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[$master getName] in $::spare_tie_masters} {
            lappend ties $inst
            continue
        }
        set kind gate
        set inputs 0
        set spare 1
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {![open_output $iterm]} { set spare 0; break }
            } elseif {[clock_input $iterm]} {
                set kind flop
            } elseif {[$iterm isInputSignal]} {
                incr inputs
                if {![tie_net [$iterm getNet]]} { set spare 0; break }
            }
        }
        if {$spare && $inputs > 0} { dict set spares [$inst getName] $kind }
    }
    foreach inst $ties {
        set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
        set spare 1
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} { set spare 0 }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {![dict exists $spares [[$iterm getInst] getName]]} { set spare 0; break }
            }
        }
        if {$spare} { dict set spares [$inst getName] tie }
    }
    return $spares
}

# POOL CELLS IN USE
# The pool's names only label the cells that are no longer spares, such as those that a metal-only change
# has put to use. What is a spare is decided by the connections above, and every ECO keeps the names.
set ::spare_pool_name {^spare_\d+_[a-z]+\d+$}

# Returns a dict from the name of each cell of the pool that is not a spare to gate, flop or tie.
proc pool_cells_in_use {block spares} {
    set used {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp $::spare_pool_name $name] || [dict exists $spares $name]} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set kind gate
        if {[$master getName] in $::spare_tie_masters} {
            set kind tie
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [clock_input $iterm]} { set kind flop }
            }
        }
        dict set used $name $kind
    }
    return $used
}
