# Functional constraints with a clock margin that no path meets

source constraints/pauillac_fre_func.sdc

# widen the uncertainty past the period and past every hold path
set_clock_uncertainty -setup 900 [get_clocks core_clk]
set_clock_uncertainty -hold 600 [get_clocks core_clk]
