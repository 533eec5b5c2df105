# rfc_top sign-off: the part that every release's configuration shares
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

# the limits' port entries bind one mode each; these give the other mode the same budgets
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "eq*_error*"
modes = ["shift"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "eq*_sample*"
modes = ["shift"]
output_ns = [0.0, 0.65]
load_ff = 5

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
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
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_ring_node.u_core_reset_flag.stage1", "u_ring_node.u_core_reset_flag.stage2"]
reason = "the core reset pin asserts asynchronously into the core reset synchronizer and into the ring node's core-reset flag"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "the ring reset pin asserts asynchronously into the ring reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_pair*.rst_n", "u_pair*.ring_rst_n"]
reason = "each partition takes the raw resets into its own reset synchronizers and core-reset flag, which the partition's own sign-off checks as reset crossings"
