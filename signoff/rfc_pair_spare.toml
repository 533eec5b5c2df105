# rfc_pair sign-off, release 1.3 (speed grade 1,100 MHz with spare cells)
include = ["signoff/rfc_pair.limits.toml", "signoff/rfc_pair.common.toml"]
design = "designs/rfc_pair_1100.json"
patience = 2

# release 1.2's design laid out again with spare cells in its base layers
[files]
synth = "build/s1100/synth/rfc_pair/rfc_pair.v"
def = "build/s1100/rfc_pair/6_final.def"
gds = "build/s1100/rfc_pair/6_final.gds"

# A drop-in for releases 1.0 and 1.1: the ports, the pins shape for shape,
# their order and the outline stay those of release 1.0's final layout.
[frozen]
start = "build/rfc_pair/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces releases 1.0 and 1.1 in the same place, so the integration sees the same outline and pins"

# the speed grade's core clock
[[goal]]
figure = "period_ns"
max = 0.909

[[mode]]
name = "func"
sdc = ["constraints/rfc_pair.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_pair.sdc"]
vars = { CORE_PERIOD_PS = "909" }
