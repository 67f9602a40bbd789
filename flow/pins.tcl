# PINS
# The chain enters on the north edge and leaves on the south edge over the chain channel, each cho_ pin at the
# x of its chi_ twin so that stacked copies abut. Samples come in on the west edge between the west macros,
# and clocks, resets, the register port and scan on the east edge. A pin is 1 um long and lies inside the die
# with one end on its edge.
set pin_length 1.0
set pin_width 0.2
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

proc place_column {ports layer x y_center pitch} {
    set y [expr {$y_center - $pitch * ([llength $ports] - 1) / 2.0}]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x [snap $y 0.42]] \
            -pin_size [list $::pin_length $::pin_width]
        set y [expr {$y + $pitch}]
    }
}

proc bits {name width} { lmap i [lsort -integer -decreasing [lseq $width]] { format "%s\[%d\]" $name $i } }
proc lseq {n} { set out {}; for {set i 0} {$i < $n} {incr i} { lappend out $i }; return $out }

# report chain
set chain [concat valid last [lmap i [lseq 32] { format "data\[%d\]" $i }] credit]
set x [snap [expr {$channel_x + $chain_channel / 2.0 - $chain_pin_pitch * ([llength $chain] - 1) / 2.0}] 0.48]
foreach name $chain {
    place_pin -pin_name chi_$name -layer $pin_layer_ns -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    place_pin -pin_name cho_$name -layer $pin_layer_ns -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    set x [expr {$x + $chain_pin_pitch}]
}

# sample port, centred on the middle band, closer than the side pitch where the band is lower than the column
set sample [concat smp_valid [bits smp_i0 12] [bits smp_q0 12] [bits smp_i1 12] [bits smp_q1 12]]
lassign $sample_band band_y0 band_y1
set sample_pitch [expr {min($side_pin_pitch, floor(($band_y1 - $band_y0) / ([llength $sample] - 1) / 0.42) * 0.42)}]
place_column $sample $pin_layer_ew [expr {$pin_length / 2}] [expr {($band_y0 + $band_y1) / 2.0}] $sample_pitch

# east edge: register port above the clocks, scan below
set middle [expr {$die_height / 2.0}]
set east [expr {$die_width - $pin_length / 2}]
place_column {rst_reg_n clk_reg clk_core rst_core_n} $pin_layer_ew $east $middle $side_pin_pitch
set register [concat reg_req reg_we [bits reg_addr 12] [bits reg_wdata 32] reg_ack [bits reg_rdata 32]]
place_column $register $pin_layer_ew $east [expr {$middle + $die_height / 4.0}] $side_pin_pitch
set scan [list scan_en test_mode]
foreach i [lseq 8] { lappend scan "scan_in\[$i\]" "scan_out\[$i\]" }
place_column $scan $pin_layer_ew $east [expr {$middle - $die_height / 4.0}] $side_pin_pitch

# every port must have a pin by now
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
