source [file join [file dirname [info script]] .. fill.tcl]
