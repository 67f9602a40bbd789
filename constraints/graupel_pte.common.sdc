# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
# One limit holds at every corner, and the SRAM clock pins are characterized only up to 0.38 ns at the fast
# corner, so the clock network is held to 0.30 ns.
set_max_transition -clock_path 0.30 [all_clocks]
# 40% below the standard cells' 2.5 ns on every other pin
set_max_transition 1.5 [current_design]
