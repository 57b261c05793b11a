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

# No port timing brings the acknowledge and the flag to the wait state at
# one pclk edge, so the bridge proof, with both synchronizers free, stands
# in for a bench case.
[[fault]]
name = "bridge_ack_priority"
patch = "tests/faults/bridge_ack_priority.patch"
command = "make bridge-proof"
says = "bridge-proof: the reset flag does not end the transfer with PSLVERR"
