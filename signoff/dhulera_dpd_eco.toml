include = ["signoff/dhulera_dpd_eco.limits.toml", "signoff/dhulera_dpd.common.toml",
           "signoff/dhulera_dpd.power.toml"]
name = "dhulera_dpd_eco"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/dhulera_dpd.v"
def = "build/eco/final/dhulera_dpd.def"
gds = "build/fill/eco/dhulera_dpd.gds"  # the final GDS with the block's fill

[frozen]
start = "build/flow/final/dhulera_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.leakage_enable$_DFF_PP0_"]
reason = "the leakage step is a functional ECO on the routed base: macros, pins, grid, clock tree and every placed cell stay as they are; the one new flip-flop, CTRL[8], joins the existing leaf of the CTRL clock gate and is the only change to the clock tree"

# ECO BUDGETS
[[goal]]
figure = "cells_added"
max = 300

# One percent of the base's instances as sign-off counts them: the 46,708
# cells with signal pins. The DEF's 140,858 components include 94,150 fill
# cells, which the figure leaves out.
[[goal]]
figure = "cells_moved"
max = 467

# FAULTS
# The level's bench runs on its source copy, so the copy is made again
# from the patched rtl/ before the bench runs.
[[fault]]
patch = "tests/faults/bridge_early_release.patch"
build = "make eco-src"
fails = "bench"

# The bridge proof, with both synchronizers free, is the check for this
# fault, because it also covers an acknowledge and a reset flag seen at one
# pclk edge. The bench sees only the refusals that come one pclk edge early.
[[fault]]
name = "bridge_flag_priority"
patch = "tests/faults/bridge_flag_priority.patch"
build = "make eco-src"
command = "make eco-bridge-proof"
says = "bridge-proof: a transfer is refused outside APB_START and APB_FLAG"
