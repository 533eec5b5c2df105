# rfc_top sign-off
include = ["signoff/rfc_top.limits.toml", "flow/top/rfc_top_sources.toml", "signoff/rfc_top.common.toml"]
design = "designs/rfc_top.json"
patience = 3

[files]
synth = "build/synth/rfc_top/rfc_top.v"
def = "build/rfc_top/6_final.def"
gds = "build/rfc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top.sdc"]

[[macro]]
name = "rfc_pair"
lef = "build/rfc_pair/abstract/rfc_pair.lef"
gds = "build/rfc_pair/6_final.gds"
lib = { slow = "build/rfc_pair/abstract/rfc_pair_slow.lib", fast = "build/rfc_pair/abstract/rfc_pair_fast.lib", typical = "build/rfc_pair/abstract/rfc_pair_typical.lib" }
report = "build/signoff/rfc_pair/report.json"
