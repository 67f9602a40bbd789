# READ DATA REGISTERS
# Each wrapper registers its macro's read data, and the slow-corner access takes most of the clock, so the wire
# from a data output to its register must stay short. Each output net that reaches a register gets a placement
# weight, which keeps the register at its own pin, and the long wire then runs from that register to the
# engine. Fences along the pin edges did the same for 5% more wire (runs/template-read-registers.rst).
proc read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
                lappend registers [$load getInst] $iterm
            }
        }
    }
    return $registers
}

foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers [read_registers $macro]
    foreach {register pin} $registers {
        [$pin getNet] setWeight $read_net_weight
    }
    puts "read registers: [$macro getName], [expr {[llength $registers] / 2}] output nets weighted"
}
