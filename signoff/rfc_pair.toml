# rfc_pair sign-off
include = "signoff/rfc_pair.limits.toml"
design = "designs/rfc_pair.json"
patience = 2

[files]
synth = "build/synth/rfc_pair.v"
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
