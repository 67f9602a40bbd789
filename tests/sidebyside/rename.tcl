#!/usr/bin/env tclsh
# usage: tclsh rename.tcl PREFIX FOLDER FILE...
# Copies the RTL files into FOLDER with PREFIX put before every module that they declare, wherever the name
# stands as a whole word. Kit cells and macros keep their names, so that both copies share one model.
if {[llength $argv] < 3} {
    puts stderr "usage: rename.tcl PREFIX FOLDER FILE..."
    exit 1
}
set prefix [lindex $argv 0]
set folder [lindex $argv 1]
set files [lrange $argv 2 end]

# DECLARED MODULES
set modules {}
set texts {}
foreach file $files {
    if {[catch {open $file} channel]} {
        puts stderr "rename: cannot read $file"
        exit 1
    }
    set text [read $channel]
    close $channel
    dict set texts $file $text
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        lappend modules $name
    }
}
if {[llength $modules] == 0} {
    puts stderr "rename: no module declared in $files"
    exit 1
}

# RENAMED COPIES
file mkdir $folder
set pattern "\\m([join $modules |])\\M"
foreach file $files {
    set text [regsub -all $pattern [dict get $texts $file] "${prefix}\\1"]
    set channel [open [file join $folder [file tail $file]] w]
    puts -nonewline $channel $text
    close $channel
}
puts "rename: [llength $modules] modules of [llength $files] files as ${prefix}*"
