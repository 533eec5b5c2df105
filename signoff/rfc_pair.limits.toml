# Titicaca-RFC pair partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one partition

[limits]
ir_drop_pct = 0.6              # the partition's share of the 2% static drop per rail

[routing]
top_layer = "M5"               # partitions route on M1 to M5
top_supply_layer = "M5"        # the top routes over the partition on M6 and M7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The 1R1W regfiles get no added power: their own Liberty view already draws
# about 5.4 mW each at the workload, above the 2 mW that the drop target assumes.

# outline at RTL freeze, 58.212 x 69.120 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 4024
