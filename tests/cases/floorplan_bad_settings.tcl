set core_utilization 0.60
set die_aspect 1.0
set macro_pin_halo 10.0
set macro_side_halo 2.0
