include = ["signoff/dhulera_dpd.limits.toml", "signoff/dhulera_dpd.common.toml",
           "signoff/dhulera_dpd.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dhulera_dpd.v"
def = "build/flow/final/dhulera_dpd.def"
gds = "build/fill/base/dhulera_dpd.gds"  # the final GDS with the block's fill

# FAULTS
[[fault]]
patch = "tests/faults/bridge_early_release.patch"
fails = "bench"

# The bridge proof, with both synchronizers free, is the check for this
# fault, because it also covers an acknowledge and a reset flag seen at one
# pclk edge. The bench sees only the refusals that come one pclk edge early.
[[fault]]
name = "bridge_flag_priority"
patch = "tests/faults/bridge_flag_priority.patch"
command = "make bridge-proof"
says = "bridge-proof: a transfer is refused outside APB_START and APB_FLAG"
