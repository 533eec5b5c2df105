# rfc_pair sign-off, release 1.1 (ECO 1)
include = "signoff/rfc_pair.limits.toml"
design = "designs/rfc_pair_eco1.json"
patience = 2

[files]
synth = "build/eco1/synth/rfc_pair/rfc_pair.v"
def = "build/eco1/rfc_pair/6_final.def"
gds = "build/eco1/rfc_pair/6_final.gds"

# The ECO starts from release 1.0's final layout. Its netlist changes, so
# logic and netlist are not kept.
[frozen]
start = "build/rfc_pair/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that the patch removes and the one register that it adds, as the
# ECO stage lists them (build/eco1/rfc_pair/eco_cells.txt). Each removed gate
# fed only the old cones of the registers whose next state the patch changes
# (the increment and its carry, and read data bit 0), so nothing used it once
# those cones were replaced. The added register, CONTROL's ERROR_INVERT, joins
# the clock tree at an existing leaf.
except = [
    "_12350_", "_12354_", "_12355_", "_12358_", "_13186_", "_13192_", "_13218_", "_13245_",
    "_13246_", "_13273_", "_13300_", "_13328_", "_13334_", "_13341_", "_13347_", "_13351_",
    "_13355_", "_13360_", "_13364_", "_13367_", "_13368_", "_13371_", "_13374_", "_13377_",
    "_13380_", "_13383_", "_13386_", "_13387_", "_13388_", "_13408_", "_13422_", "_13433_",
    "_13447_", "_13460_", "_13473_", "_13485_", "_13491_", "_13496_", "_13501_", "_13505_",
    "_13510_", "_13514_", "_13519_", "_13522_", "_13524_", "_13525_", "_13528_", "_13531_",
    "_13534_", "_13537_", "_13540_", "_13541_", "rebuffer249", "rebuffer250", "rebuffer3",
    "u_regs.error_invert$_DFFE_PP_",
]
reason = "gates left without loads by the patch are removed, and the new ERROR_INVERT register joins a clock leaf"

# targets of the ECO, set from the patch's synthesis before the layout
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/rfc_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_pair.sdc"]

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
