include = "signoff/dhulera_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dhulera_dpd.v"
def = "build/flow/final/dhulera_dpd.def"
gds = "build/flow/final/dhulera_dpd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dhulera_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dhulera_dpd_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latch are inserted after synthesis; functional mode holds scan_en and test_mode low"
