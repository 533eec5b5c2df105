# rfc_pair sign-off, release 1.6 (release 1.5's design with the step
# schedule mended, laid out anew)
include = ["signoff/rfc_pair.limits.toml", "signoff/rfc_pair.common.toml"]
design = "designs/rfc_pair_lp.json"
patience = 2

# release 1.4's function with the clock gates of the plan's section "Power",
# synthesized from RTL and laid out again with spare cells, as in release 1.5
[files]
synth = "build/lp/synth/rfc_pair/rfc_pair.v"
def = "build/lp/rfc_pair/6_final.def"
gds = "build/lp/rfc_pair/6_final.gds"

# A drop-in for releases 1.0 to 1.5: the ports, the pins shape for shape,
# their order and the outline stay those of release 1.0's final layout.
[frozen]
start = "build/rfc_pair/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces the earlier releases in the same place, so the integration sees the same outline and pins"

# the speed grade's core clock
[[goal]]
figure = "period_ns"
max = 0.909

# the power goal of release 1.5, at least 6 % below release 1.4's 19.375 mW
# at the workload
[[goal]]
figure = "power_mw"
max = 18.2

[[mode]]
name = "func"
sdc = ["constraints/rfc_pair.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_pair.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# The read-use assertions are bound into every partition from a file of their
# own among the design's files (tests/read_use/read_use_bind.sv). Their
# violation arms run only on a fault.
[[coverage.exclude]]
module = "rfc_lms_read_use"
reason = "bound assertions, whose violation arms run only on a fault"

[[coverage.exclude]]
module = "rfc_ref_line_read_use"
reason = "bound assertions, whose violation arms run only on a fault"

# read_word loaded again two edges after its read, which only the bound
# assertions see
[[fault]]
patch = "tests/faults/late_read_word.patch"
fails = "bench"
