# Over-tight top constraints

# The top's own constraints, then a setup uncertainty that takes 900 ps of
# the 1 ns core period, so the flat timing check must fail on setup.
source constraints/rfc_top.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
