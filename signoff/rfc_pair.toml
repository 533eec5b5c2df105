# rfc_pair sign-off
include = "signoff/rfc_pair.limits.toml"
design = "designs/rfc_pair.json"
patience = 2

[files]
synth = "build/synth/rfc_pair/rfc_pair.v"
def = "build/rfc_pair/6_final.def"
gds = "build/rfc_pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_pair.sdc"]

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
