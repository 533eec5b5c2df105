# Titicaca-RFC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.4              # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"               # the top routes to M7, over the partitions on M6 and M7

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

# south edge, from the ADC retimers
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# north edge, the equalizer's slicer loop
[[timing.port]]
name = "eq*_error*"
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eq*_sample*"
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west edge, the register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west edge, scan shift from the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The capture RAMs' clock is gated whenever no capture or ring access is pending,
# so their own view may draw nothing at the workload. The 3 mW that the drop
# target assumes for each single-port macro is therefore added to it.
[power]
macro_mw.fakeram_256x64 = 3.0

# outline at RTL freeze, 254.880 x 125.280 um, from the partition outline
[[goal]]
figure = "die_area_um2"
max = 31932

# one corrected sample per pair per cycle, sustained
[[goal]]
figure = "bench_pair_samples_per_cycle"
min = 1.0

# differential sample in to corrected sample out
[[goal]]
figure = "bench_sample_latency_cycles"
max = 18

# slicer error in to updated coefficient in use
[[goal]]
figure = "bench_error_latency_cycles"
max = 7
