# rfc_pair sign-off: the part that every release's configuration shares
# (macro models, inserted scan, port budgets and crossings)

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# partition port budgets, from the plan's first numbers
[[timing.port]]
name = "adc*"
input_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cm_out*"
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = "ref_in*"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lms_step*"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "eq_error*"
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "eq_sample*"
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 4.5]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clock-domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.access_ack", "u_ring_node.access_req"]
reason = "four-phase handshake: the request and the acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.access_wdata"]
reason = "held by the ring side from the request's rise until the acknowledge falls, and copied by the core side in the cycle its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_rdata", "u_cfg_port.access_busy"]
reason = "held by the core side while the acknowledge is high, and taken by the ring side when its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring_node.u_core_reset_flag.stage1", "u_ring_node.u_core_reset_flag.stage2"]
reason = "the core reset pin asserts asynchronously into the core reset synchronizer and into the ring node's core-reset flag"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "the ring reset pin asserts asynchronously into the ring reset synchronizer"
