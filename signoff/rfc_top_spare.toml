# rfc_top sign-off, release 1.3 (speed grade 1,100 MHz with spare cells)
include = ["signoff/rfc_top.limits.toml", "flow/top/rfc_top_sources.toml", "signoff/rfc_top.common.toml"]
design = "designs/rfc_top_1100.json"
patience = 3

# release 1.2's design laid out again with spare cells in its base layers
[files]
synth = "build/s1100/synth/rfc_top/rfc_top.v"
def = "build/s1100/rfc_top/6_final.def"
gds = "build/s1100/rfc_top/6_final.gds"

# A drop-in for releases 1.0 and 1.1: the ports, the pins shape for shape,
# their order and the outline stay those of release 1.0's final layout.
[frozen]
start = "build/rfc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces releases 1.0 and 1.1 in the same place, so the integration sees the same outline and pins"

# the speed grade's core clock
[[goal]]
figure = "period_ns"
max = 0.909

[[mode]]
name = "func"
sdc = ["constraints/rfc_top.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# the partition with spares, signed off by its own run
[[macro]]
name = "rfc_pair"
lef = "build/s1100/rfc_pair/abstract/rfc_pair.lef"
gds = "build/s1100/rfc_pair/6_final.gds"
lib = { slow = "build/s1100/rfc_pair/abstract/rfc_pair_slow.lib", fast = "build/s1100/rfc_pair/abstract/rfc_pair_fast.lib", typical = "build/s1100/rfc_pair/abstract/rfc_pair_typical.lib" }
report = "build/signoff/rfc_pair_spare/report.json"
