# rfc_pair sign-off, release 1.1 (ECO 1)
include = ["signoff/rfc_pair.limits.toml", "signoff/rfc_pair.common.toml"]
design = "designs/rfc_pair_eco1.json"
patience = 2

[files]
synth = "build/eco1/synth/rfc_pair/rfc_pair.v"
def = "build/eco1/rfc_pair/6_final.def"
gds = "build/eco1/rfc_pair/6_final.gds"

# The ECO starts from release 1.0's final layout. Its netlist changes, so
# logic and netlist are not kept.
[frozen]
start = "build/rfc_pair/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells that the patch removes and the one register that it adds, as the
# ECO stage lists them (build/eco1/rfc_pair/eco_cells.txt). Each removed gate
# fed only the old cones of the registers whose next state the patch changes
# (the increment and its carry, and read data bit 0), so nothing used it once
# those cones were replaced. The added register, CONTROL's ERROR_INVERT, joins
# the clock tree at an existing leaf.
except = [
    "_12350_", "_12354_", "_12355_", "_12358_", "_13186_", "_13192_", "_13218_", "_13245_",
    "_13246_", "_13273_", "_13300_", "_13328_", "_13334_", "_13341_", "_13347_", "_13351_",
    "_13355_", "_13360_", "_13364_", "_13367_", "_13368_", "_13371_", "_13374_", "_13377_",
    "_13380_", "_13383_", "_13386_", "_13387_", "_13388_", "_13408_", "_13422_", "_13433_",
    "_13447_", "_13460_", "_13473_", "_13485_", "_13491_", "_13496_", "_13501_", "_13505_",
    "_13510_", "_13514_", "_13519_", "_13522_", "_13524_", "_13525_", "_13528_", "_13531_",
    "_13534_", "_13537_", "_13540_", "_13541_", "rebuffer249", "rebuffer250", "rebuffer3",
    "u_regs.error_invert$_DFFE_PP_",
]
reason = "gates left without loads by the patch are removed, and the new ERROR_INVERT register joins a clock leaf"

# targets of the ECO, set from the patch's synthesis before the layout
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/rfc_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_pair.sdc"]
