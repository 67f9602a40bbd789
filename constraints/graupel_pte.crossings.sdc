# CLK_REG AND CLK_CORE CROSSINGS
# The clocks are asynchronous. A word that crosses is held for at least two clk_core cycles before the
# synchronized request or acknowledge qualifies it, so each crossing path is bounded at one clk_core period
# without clock latency. Its hold check is cut because the capture is qualified later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
