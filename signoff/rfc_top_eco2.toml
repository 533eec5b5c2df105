# rfc_top sign-off, release 1.4 (ECO 2 in metal alone)
include = ["signoff/rfc_top.limits.toml", "flow/top/rfc_top_sources.toml", "signoff/rfc_top.common.toml"]
design = "designs/rfc_top_eco2.json"
patience = 3

# release 1.3's routed top with DC_HOLD made from its spares, over the ECO
# partition; the reference is the patched RTL, synthesized again
[files]
synth = "build/eco2/synth/rfc_top/rfc_top.v"
def = "build/eco2/rfc_top/6_final.def"
gds = "build/eco2/rfc_top/6_final.gds"

# The change moves pins and wires on the metal layers and nothing below
# them, so every cell, the fill and the clock tree stay where release 1.3
# put them. The netlist changes, so logic is not kept.
[frozen]
start = "build/s1100/rfc_top/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change on release 1.3's base layers, made from the spare cells placed there"

# the grade's core clock
[[goal]]
figure = "period_ns"
max = 0.909

# the change's goals, from the change list (plan, section "ECO 2")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 57

[[mode]]
name = "func"
sdc = ["constraints/rfc_top.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# the ECO partition, signed off by its own run
[[macro]]
name = "rfc_pair"
lef = "build/eco2/rfc_pair/abstract/rfc_pair.lef"
gds = "build/eco2/rfc_pair/6_final.gds"
lib = { slow = "build/eco2/rfc_pair/abstract/rfc_pair_slow.lib", fast = "build/eco2/rfc_pair/abstract/rfc_pair_fast.lib", typical = "build/eco2/rfc_pair/abstract/rfc_pair_typical.lib" }
report = "build/signoff/rfc_pair_eco2/report.json"
