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

# POWER
# The block's TopMetal1 straps are fed where the chip's TopMetal2 straps cross
# them: VDD every 200 um from y = 100 um, VSS every 200 um from y = 200 um.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 75.08, 100.0], ["TopMetal1", 75.08, 300.0], ["TopMetal1", 75.08, 500.0], ["TopMetal1", 75.08, 700.0],
  ["TopMetal1", 75.08, 900.0], ["TopMetal1", 75.08, 1100.0], ["TopMetal1", 165.08, 100.0], ["TopMetal1", 165.08, 300.0],
  ["TopMetal1", 165.08, 500.0], ["TopMetal1", 165.08, 700.0], ["TopMetal1", 165.08, 900.0], ["TopMetal1", 165.08, 1100.0],
  ["TopMetal1", 255.08, 100.0], ["TopMetal1", 255.08, 300.0], ["TopMetal1", 255.08, 500.0], ["TopMetal1", 255.08, 700.0],
  ["TopMetal1", 255.08, 900.0], ["TopMetal1", 255.08, 1100.0], ["TopMetal1", 345.08, 100.0], ["TopMetal1", 345.08, 300.0],
  ["TopMetal1", 345.08, 500.0], ["TopMetal1", 345.08, 700.0], ["TopMetal1", 345.08, 900.0], ["TopMetal1", 345.08, 1100.0],
  ["TopMetal1", 435.08, 100.0], ["TopMetal1", 435.08, 300.0], ["TopMetal1", 435.08, 500.0], ["TopMetal1", 435.08, 700.0],
  ["TopMetal1", 435.08, 900.0], ["TopMetal1", 435.08, 1100.0], ["TopMetal1", 525.08, 100.0], ["TopMetal1", 525.08, 300.0],
  ["TopMetal1", 525.08, 500.0], ["TopMetal1", 525.08, 700.0], ["TopMetal1", 525.08, 900.0], ["TopMetal1", 525.08, 1100.0],
  ["TopMetal1", 615.08, 100.0], ["TopMetal1", 615.08, 300.0], ["TopMetal1", 615.08, 500.0], ["TopMetal1", 615.08, 700.0],
  ["TopMetal1", 615.08, 900.0], ["TopMetal1", 615.08, 1100.0], ["TopMetal1", 705.08, 100.0], ["TopMetal1", 705.08, 300.0],
  ["TopMetal1", 705.08, 500.0], ["TopMetal1", 705.08, 700.0], ["TopMetal1", 705.08, 900.0], ["TopMetal1", 705.08, 1100.0],
  ["TopMetal1", 795.08, 100.0], ["TopMetal1", 795.08, 300.0], ["TopMetal1", 795.08, 500.0], ["TopMetal1", 795.08, 700.0],
  ["TopMetal1", 795.08, 900.0], ["TopMetal1", 795.08, 1100.0], ["TopMetal1", 885.08, 100.0], ["TopMetal1", 885.08, 300.0],
  ["TopMetal1", 885.08, 500.0], ["TopMetal1", 885.08, 700.0], ["TopMetal1", 885.08, 900.0], ["TopMetal1", 885.08, 1100.0],
  ["TopMetal1", 975.08, 100.0], ["TopMetal1", 975.08, 300.0], ["TopMetal1", 975.08, 500.0], ["TopMetal1", 975.08, 700.0],
  ["TopMetal1", 975.08, 900.0], ["TopMetal1", 975.08, 1100.0], ["TopMetal1", 1065.08, 100.0], ["TopMetal1", 1065.08, 300.0],
  ["TopMetal1", 1065.08, 500.0], ["TopMetal1", 1065.08, 700.0], ["TopMetal1", 1065.08, 900.0], ["TopMetal1", 1065.08, 1100.0],
  ["TopMetal1", 1155.08, 100.0], ["TopMetal1", 1155.08, 300.0], ["TopMetal1", 1155.08, 500.0], ["TopMetal1", 1155.08, 700.0],
  ["TopMetal1", 1155.08, 900.0], ["TopMetal1", 1155.08, 1100.0], ["TopMetal1", 1245.08, 100.0], ["TopMetal1", 1245.08, 300.0],
  ["TopMetal1", 1245.08, 500.0], ["TopMetal1", 1245.08, 700.0], ["TopMetal1", 1245.08, 900.0], ["TopMetal1", 1245.08, 1100.0],
  ["TopMetal1", 1335.08, 100.0], ["TopMetal1", 1335.08, 300.0], ["TopMetal1", 1335.08, 500.0], ["TopMetal1", 1335.08, 700.0],
  ["TopMetal1", 1335.08, 900.0], ["TopMetal1", 1335.08, 1100.0], ["TopMetal1", 1425.08, 100.0], ["TopMetal1", 1425.08, 300.0],
  ["TopMetal1", 1425.08, 500.0], ["TopMetal1", 1425.08, 700.0], ["TopMetal1", 1425.08, 900.0], ["TopMetal1", 1425.08, 1100.0],
  ["TopMetal1", 1515.08, 100.0], ["TopMetal1", 1515.08, 300.0], ["TopMetal1", 1515.08, 500.0], ["TopMetal1", 1515.08, 700.0],
  ["TopMetal1", 1515.08, 900.0], ["TopMetal1", 1515.08, 1100.0], ["TopMetal1", 1605.08, 100.0], ["TopMetal1", 1605.08, 300.0],
  ["TopMetal1", 1605.08, 500.0], ["TopMetal1", 1605.08, 700.0], ["TopMetal1", 1605.08, 900.0], ["TopMetal1", 1605.08, 1100.0],
  ["TopMetal1", 1695.08, 100.0], ["TopMetal1", 1695.08, 300.0], ["TopMetal1", 1695.08, 500.0], ["TopMetal1", 1695.08, 700.0],
  ["TopMetal1", 1695.08, 900.0], ["TopMetal1", 1695.08, 1100.0], ["TopMetal1", 1785.08, 100.0], ["TopMetal1", 1785.08, 300.0],
  ["TopMetal1", 1785.08, 500.0], ["TopMetal1", 1785.08, 700.0], ["TopMetal1", 1785.08, 900.0], ["TopMetal1", 1785.08, 1100.0],
  ["TopMetal1", 1875.08, 100.0], ["TopMetal1", 1875.08, 300.0], ["TopMetal1", 1875.08, 500.0], ["TopMetal1", 1875.08, 700.0],
  ["TopMetal1", 1875.08, 900.0], ["TopMetal1", 1875.08, 1100.0], ["TopMetal1", 1965.08, 100.0], ["TopMetal1", 1965.08, 300.0],
  ["TopMetal1", 1965.08, 500.0], ["TopMetal1", 1965.08, 700.0], ["TopMetal1", 1965.08, 900.0], ["TopMetal1", 1965.08, 1100.0],
  ["TopMetal1", 2055.08, 100.0], ["TopMetal1", 2055.08, 300.0], ["TopMetal1", 2055.08, 500.0], ["TopMetal1", 2055.08, 700.0],
  ["TopMetal1", 2055.08, 900.0], ["TopMetal1", 2055.08, 1100.0], ["TopMetal1", 2145.08, 100.0], ["TopMetal1", 2145.08, 300.0],
  ["TopMetal1", 2145.08, 500.0], ["TopMetal1", 2145.08, 700.0], ["TopMetal1", 2145.08, 900.0], ["TopMetal1", 2145.08, 1100.0],
  ["TopMetal1", 2235.08, 100.0], ["TopMetal1", 2235.08, 300.0], ["TopMetal1", 2235.08, 500.0], ["TopMetal1", 2235.08, 700.0],
  ["TopMetal1", 2235.08, 900.0], ["TopMetal1", 2235.08, 1100.0], ["TopMetal1", 2325.08, 100.0], ["TopMetal1", 2325.08, 300.0],
  ["TopMetal1", 2325.08, 500.0], ["TopMetal1", 2325.08, 700.0], ["TopMetal1", 2325.08, 900.0], ["TopMetal1", 2325.08, 1100.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 200.0], ["TopMetal1", 30.08, 400.0], ["TopMetal1", 30.08, 600.0], ["TopMetal1", 30.08, 800.0],
  ["TopMetal1", 30.08, 1000.0], ["TopMetal1", 30.08, 1200.0], ["TopMetal1", 120.08, 200.0], ["TopMetal1", 120.08, 400.0],
  ["TopMetal1", 120.08, 600.0], ["TopMetal1", 120.08, 800.0], ["TopMetal1", 120.08, 1000.0], ["TopMetal1", 120.08, 1200.0],
  ["TopMetal1", 210.08, 200.0], ["TopMetal1", 210.08, 400.0], ["TopMetal1", 210.08, 600.0], ["TopMetal1", 210.08, 800.0],
  ["TopMetal1", 210.08, 1000.0], ["TopMetal1", 210.08, 1200.0], ["TopMetal1", 300.08, 200.0], ["TopMetal1", 300.08, 400.0],
  ["TopMetal1", 300.08, 600.0], ["TopMetal1", 300.08, 800.0], ["TopMetal1", 300.08, 1000.0], ["TopMetal1", 300.08, 1200.0],
  ["TopMetal1", 390.08, 200.0], ["TopMetal1", 390.08, 400.0], ["TopMetal1", 390.08, 600.0], ["TopMetal1", 390.08, 800.0],
  ["TopMetal1", 390.08, 1000.0], ["TopMetal1", 390.08, 1200.0], ["TopMetal1", 480.08, 200.0], ["TopMetal1", 480.08, 400.0],
  ["TopMetal1", 480.08, 600.0], ["TopMetal1", 480.08, 800.0], ["TopMetal1", 480.08, 1000.0], ["TopMetal1", 480.08, 1200.0],
  ["TopMetal1", 570.08, 200.0], ["TopMetal1", 570.08, 400.0], ["TopMetal1", 570.08, 600.0], ["TopMetal1", 570.08, 800.0],
  ["TopMetal1", 570.08, 1000.0], ["TopMetal1", 570.08, 1200.0], ["TopMetal1", 660.08, 200.0], ["TopMetal1", 660.08, 400.0],
  ["TopMetal1", 660.08, 600.0], ["TopMetal1", 660.08, 800.0], ["TopMetal1", 660.08, 1000.0], ["TopMetal1", 660.08, 1200.0],
  ["TopMetal1", 750.08, 200.0], ["TopMetal1", 750.08, 400.0], ["TopMetal1", 750.08, 600.0], ["TopMetal1", 750.08, 800.0],
  ["TopMetal1", 750.08, 1000.0], ["TopMetal1", 750.08, 1200.0], ["TopMetal1", 840.08, 200.0], ["TopMetal1", 840.08, 400.0],
  ["TopMetal1", 840.08, 600.0], ["TopMetal1", 840.08, 800.0], ["TopMetal1", 840.08, 1000.0], ["TopMetal1", 840.08, 1200.0],
  ["TopMetal1", 930.08, 200.0], ["TopMetal1", 930.08, 400.0], ["TopMetal1", 930.08, 600.0], ["TopMetal1", 930.08, 800.0],
  ["TopMetal1", 930.08, 1000.0], ["TopMetal1", 930.08, 1200.0], ["TopMetal1", 1020.08, 200.0], ["TopMetal1", 1020.08, 400.0],
  ["TopMetal1", 1020.08, 600.0], ["TopMetal1", 1020.08, 800.0], ["TopMetal1", 1020.08, 1000.0], ["TopMetal1", 1020.08, 1200.0],
  ["TopMetal1", 1110.08, 200.0], ["TopMetal1", 1110.08, 400.0], ["TopMetal1", 1110.08, 600.0], ["TopMetal1", 1110.08, 800.0],
  ["TopMetal1", 1110.08, 1000.0], ["TopMetal1", 1110.08, 1200.0], ["TopMetal1", 1200.08, 200.0], ["TopMetal1", 1200.08, 400.0],
  ["TopMetal1", 1200.08, 600.0], ["TopMetal1", 1200.08, 800.0], ["TopMetal1", 1200.08, 1000.0], ["TopMetal1", 1200.08, 1200.0],
  ["TopMetal1", 1290.08, 200.0], ["TopMetal1", 1290.08, 400.0], ["TopMetal1", 1290.08, 600.0], ["TopMetal1", 1290.08, 800.0],
  ["TopMetal1", 1290.08, 1000.0], ["TopMetal1", 1290.08, 1200.0], ["TopMetal1", 1380.08, 200.0], ["TopMetal1", 1380.08, 400.0],
  ["TopMetal1", 1380.08, 600.0], ["TopMetal1", 1380.08, 800.0], ["TopMetal1", 1380.08, 1000.0], ["TopMetal1", 1380.08, 1200.0],
  ["TopMetal1", 1470.08, 200.0], ["TopMetal1", 1470.08, 400.0], ["TopMetal1", 1470.08, 600.0], ["TopMetal1", 1470.08, 800.0],
  ["TopMetal1", 1470.08, 1000.0], ["TopMetal1", 1470.08, 1200.0], ["TopMetal1", 1560.08, 200.0], ["TopMetal1", 1560.08, 400.0],
  ["TopMetal1", 1560.08, 600.0], ["TopMetal1", 1560.08, 800.0], ["TopMetal1", 1560.08, 1000.0], ["TopMetal1", 1560.08, 1200.0],
  ["TopMetal1", 1650.08, 200.0], ["TopMetal1", 1650.08, 400.0], ["TopMetal1", 1650.08, 600.0], ["TopMetal1", 1650.08, 800.0],
  ["TopMetal1", 1650.08, 1000.0], ["TopMetal1", 1650.08, 1200.0], ["TopMetal1", 1740.08, 200.0], ["TopMetal1", 1740.08, 400.0],
  ["TopMetal1", 1740.08, 600.0], ["TopMetal1", 1740.08, 800.0], ["TopMetal1", 1740.08, 1000.0], ["TopMetal1", 1740.08, 1200.0],
  ["TopMetal1", 1830.08, 200.0], ["TopMetal1", 1830.08, 400.0], ["TopMetal1", 1830.08, 600.0], ["TopMetal1", 1830.08, 800.0],
  ["TopMetal1", 1830.08, 1000.0], ["TopMetal1", 1830.08, 1200.0], ["TopMetal1", 1920.08, 200.0], ["TopMetal1", 1920.08, 400.0],
  ["TopMetal1", 1920.08, 600.0], ["TopMetal1", 1920.08, 800.0], ["TopMetal1", 1920.08, 1000.0], ["TopMetal1", 1920.08, 1200.0],
  ["TopMetal1", 2010.08, 200.0], ["TopMetal1", 2010.08, 400.0], ["TopMetal1", 2010.08, 600.0], ["TopMetal1", 2010.08, 800.0],
  ["TopMetal1", 2010.08, 1000.0], ["TopMetal1", 2010.08, 1200.0], ["TopMetal1", 2100.08, 200.0], ["TopMetal1", 2100.08, 400.0],
  ["TopMetal1", 2100.08, 600.0], ["TopMetal1", 2100.08, 800.0], ["TopMetal1", 2100.08, 1000.0], ["TopMetal1", 2100.08, 1200.0],
  ["TopMetal1", 2190.08, 200.0], ["TopMetal1", 2190.08, 400.0], ["TopMetal1", 2190.08, 600.0], ["TopMetal1", 2190.08, 800.0],
  ["TopMetal1", 2190.08, 1000.0], ["TopMetal1", 2190.08, 1200.0], ["TopMetal1", 2280.08, 200.0], ["TopMetal1", 2280.08, 400.0],
  ["TopMetal1", 2280.08, 600.0], ["TopMetal1", 2280.08, 800.0], ["TopMetal1", 2280.08, 1000.0], ["TopMetal1", 2280.08, 1200.0],
  ["TopMetal1", 2370.08, 200.0], ["TopMetal1", 2370.08, 400.0], ["TopMetal1", 2370.08, 600.0], ["TopMetal1", 2370.08, 800.0],
  ["TopMetal1", 2370.08, 1000.0], ["TopMetal1", 2370.08, 1200.0],
]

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
reason = "the clk-domain reset sets the APB side's reset flag asynchronously; the flag reaches pclk logic only through the two-flop synchronizer u_bridge.u_flag_sync, which the project's reset-structure check holds"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.error_hold", "u_bridge.read_hold"]
to = ["u_bridge.pslverr_q", "u_bridge.prdata_q"]
reason = "read data and error are held in the clk domain before the acknowledge rises and are taken only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_write"]
reason = "the transfer is held in the pclk domain before the request rises and is taken only when the synchronized request is seen"
