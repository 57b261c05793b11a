include = ["signoff/dhulera_dpd_fast_eco.limits.toml", "signoff/dhulera_dpd.power.toml"]
name = "dhulera_dpd_fast_eco"
design = "build/fast_eco/src/design.json"
patience = 3

[files]
synth = "build/fast_eco/synth/dhulera_dpd.v"  # the patched RTL through the top's synthesis script
def = "build/fast_eco/final/dhulera_dpd.def"
gds = "build/fill/fast_eco/dhulera_dpd.gds"  # the final GDS with the released fill, refilled where new routes cross

[frozen]
start = "build/fast/flow/final/dhulera_dpd.def"
keep = ["base_layers", "netlist", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*", "u_band0.u_act.out_i[0]$_DFF_PP0_", "u_band0.u_act.out_q[0]$_DFF_PP0_", "u_band1.u_act.out_i[0]$_DFF_PP0_",
          "u_band1.u_act.out_q[0]$_DFF_PP0_", "u_regs.g_band[0].g_counter[0].u_count_gate._02_",
          "u_regs.g_band[1].g_counter[0].u_count_gate._02_", "u_bridge.read_hold[4]$_DFF_P_"]
reason = "a metal-only change on the released speed grade: every cell, fill and tap cell stays in its place. Only the spare gates and their tie cells (spare_*) are connected anew, and the cells that take the change's results: D of bit 0 of each output register, the clip flag's input of each band's OUT_CLIPS clock gate enable, and D of bit 4 of the read hold register"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dhulera_dpd_fast_func.sdc"]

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the pclk and clk parts of the first scan chain holds the last pclk bit through the high phase of pclk"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so the byte-address bits are ignored; the bridge captures a transfer at its setup phase and ends it with PREADY, so PENABLE carries nothing it needs"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.req"]
reason = "four-phase request and acknowledge of the APB bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.stage1", "u_pclk_reset.stage2"]
modes = ["func"]
reason = "APB-side reset, asserted at once and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1"]
modes = ["func"]
reason = "clk-domain reset, sampled by a two-flop synchronizer so that it is asserted and released on clk edges"

[[crossing]]
scheme = "other"
from = ["u_clk_reset.stage2"]
to = ["u_bridge.reset_flag_n"]
reason = "the clk-domain reset sets the APB side's reset flag asynchronously; the flag reaches logic only through the two-flop synchronizers u_bridge.u_flag_sync (pclk) and u_bridge.u_open_sync (clk), which the project's reset-structure check holds"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.reset_flag_n"]
to = ["u_bridge.u_open_sync.meta"]
reason = "the released reset flag enters the clk domain through a two-flop synchronizer, so that after its reset the clk side takes no request until the APB side has seen that reset"

[[crossing]]
scheme = "other"
from = ["u_pclk_reset.stage2"]
to = ["u_bridge.ack"]
reason = "the APB-side reset clears the acknowledge asynchronously, because the acknowledge must outlive a clk-domain reset; it reaches pclk logic only through the two-flop synchronizer u_bridge.u_ack_sync, which the project's reset-structure check holds, and the SDC bounds the path like every pclk to clk crossing"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.error_hold", "u_bridge.read_hold"]
to = ["u_bridge.pslverr_q", "u_bridge.prdata_q"]
reason = "read data and error are held in the clk domain before the acknowledge rises and are taken only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_write"]
reason = "the transfer is held in the pclk domain before the request rises and is taken only when the synchronized request is seen"

# FAULTS
# The level's bench runs on its source copy, so the copy is made again
# from the patched rtl/ before the bench runs.
[[fault]]
patch = "tests/faults/bridge_early_release.patch"
build = "make fast-eco-src"
fails = "bench"
# Only reset_phase shows this fault at 6.25 ns, and its stimulus file is
# over the 1 MB that the fault's copy takes by default.
needs = ["build/fast_eco/src/tests/cases/reset_phase/clk_in.hex"]

# The bridge proof, with both synchronizers free, is the check for this
# fault, because it also covers an acknowledge and a reset flag seen at one
# pclk edge. The bench sees only the refusals that come one pclk edge early.
[[fault]]
name = "bridge_flag_priority"
patch = "tests/faults/bridge_flag_priority.patch"
build = "make fast-eco-src"
command = "make fast-eco-bridge-proof"
says = "bridge-proof: a transfer is refused outside APB_START and APB_FLAG"
