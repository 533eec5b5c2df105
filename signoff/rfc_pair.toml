# rfc_pair sign-off
include = ["signoff/rfc_pair.limits.toml", "signoff/rfc_pair.common.toml"]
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
