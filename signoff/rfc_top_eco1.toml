# rfc_top sign-off, release 1.1 (ECO 1)
include = ["signoff/rfc_top.limits.toml", "flow/top/rfc_top_sources.toml", "signoff/rfc_top.common.toml"]
design = "designs/rfc_top_eco1.json"
patience = 3

[files]
synth = "build/synth/rfc_top/rfc_top.v"
def = "build/eco1/rfc_top/6_final.def"
gds = "build/eco1/rfc_top/6_final.gds"

# The top's own netlist and layout stay those of release 1.0, copied by the
# ECO's make rules; only the partition's views and layout are the ECO's.
[frozen]
start = "build/rfc_top/6_final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/rfc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top.sdc"]

[[macro]]
name = "rfc_pair"
lef = "build/eco1/rfc_pair/abstract/rfc_pair.lef"
gds = "build/eco1/rfc_pair/6_final.gds"
lib = { slow = "build/eco1/rfc_pair/abstract/rfc_pair_slow.lib", fast = "build/eco1/rfc_pair/abstract/rfc_pair_fast.lib", typical = "build/eco1/rfc_pair/abstract/rfc_pair_typical.lib" }
report = "build/signoff/rfc_pair_eco1/report.json"
