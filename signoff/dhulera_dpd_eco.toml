include = ["signoff/dhulera_dpd_eco.limits.toml", "signoff/dhulera_dpd.common.toml"]
name = "dhulera_dpd_eco"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/dhulera_dpd.v"
def = "build/eco/final/dhulera_dpd.def"
gds = "build/eco/final/dhulera_dpd.gds"

[frozen]
start = "build/flow/final/dhulera_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the leakage step is a functional ECO on the routed base: macros, pins, grid and clock tree stay as they are"

# ECO BUDGETS
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1409
