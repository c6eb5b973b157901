# 300 ps more setup uncertainty on the core clock
set_clock_uncertainty -setup 330 [get_clocks core_clk]
