# rfc_top sign-off, release 1.6 (release 1.5's design with the step
# schedule mended, laid out anew)
include = ["signoff/rfc_top.limits.toml", "flow/top/rfc_top_sources.toml", "signoff/rfc_top.common.toml"]
design = "designs/rfc_top_lp.json"
patience = 3

# release 1.5's design with the mended step schedule, synthesized from RTL
# and laid out again with spare cells, over the release 1.6 partition
[files]
synth = "build/lp/synth/rfc_top/rfc_top.v"
def = "build/lp/rfc_top/6_final.def"
gds = "build/lp/rfc_top/6_final.gds"

# A drop-in for releases 1.0 to 1.5: the ports, the pins shape for shape,
# their order and the outline stay those of release 1.0's final layout.
[frozen]
start = "build/rfc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces the earlier releases in the same place, so the integration sees the same outline and pins"

# the speed grade's core clock
[[goal]]
figure = "period_ns"
max = 0.909

# the power goal of release 1.5, at least 6 % below release 1.4's 87.397 mW
# at the workload, partitions included
[[goal]]
figure = "power_mw"
max = 82.1

[[mode]]
name = "func"
sdc = ["constraints/rfc_top.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# the release 1.6 partition, signed off by its own run
[[macro]]
name = "rfc_pair"
lef = "build/lp/rfc_pair/abstract/rfc_pair.lef"
gds = "build/lp/rfc_pair/6_final.gds"
lib = { slow = "build/lp/rfc_pair/abstract/rfc_pair_slow.lib", fast = "build/lp/rfc_pair/abstract/rfc_pair_fast.lib", typical = "build/lp/rfc_pair/abstract/rfc_pair_typical.lib" }
report = "build/signoff/rfc_pair_lp/report.json"

# The read-use assertions are bound into every partition from a file of their
# own among the design's files (tests/read_use/read_use_bind.sv). Their
# violation arms run only on a fault.
[[coverage.exclude]]
module = "rfc_lms_read_use"
reason = "bound assertions, whose violation arms run only on a fault"

[[coverage.exclude]]
module = "rfc_ref_line_read_use"
reason = "bound assertions, whose violation arms run only on a fault"
