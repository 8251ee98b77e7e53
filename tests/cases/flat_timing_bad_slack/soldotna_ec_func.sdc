# the committed functional constraints with a setup uncertainty on core_clk
# that no register path can meet
source constraints/soldotna_ec_func.sdc
set_clock_uncertainty -setup 900 [get_clocks core_clk]
