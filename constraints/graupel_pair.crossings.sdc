# CLK_CORE INTO CLK_REG
# The resets and test ports reach both domains inside each instance, so a port timed against clk_core also
# meets checks on clk_reg there. Such a path is bounded at one clk_core period without clock latency, as the
# instance bounds its own crossings, and its hold check is cut because a synchronizer takes it. No path at the
# pair starts on clk_reg and ends on clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
