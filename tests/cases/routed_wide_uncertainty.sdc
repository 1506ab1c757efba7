# Functional constraints with 200 ps of setup uncertainty

source constraints/atu_func.sdc
set_clock_uncertainty -setup 200 [get_clocks core_clk]
