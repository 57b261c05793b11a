include = ["signoff/dhulera_dpd.limits.toml", "signoff/dhulera_dpd.common.toml",
           "signoff/dhulera_dpd.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dhulera_dpd.v"
def = "build/flow/final/dhulera_dpd.def"
gds = "build/fill/base/dhulera_dpd.gds"  # the final GDS with the block's fill
