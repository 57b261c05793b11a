# SPEED GRADE
# Settings of the 160 MHz level over the released ones. The make targets of
# the level read this file last, so only what differs is given here.

# FLOORPLAN
# The released die and core, so that the level drops into the same slot.
FIXED_CORE = 2403.84 1202.04
FIXED_DIE  = 2446.08 1223.04

# SCAN
# A chain of the level's first layout ended on an output sample register,
# which has a reset but takes its data from registers without one, so
# scan_out was unknown after reset in functional mode.
SCAN_END_AVOID = *u_act.out_i* *u_act.out_q*

# SPARES
# A generic provision for a later metal-only change: 32 groups of 12 cells
# of the types the netlist uses most, about 1% of the cells.
SPARE_NEAR  =
SPARE_GRID  = 8 4
SPARE_CELLS = sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 sg13g2_xnor2_1:1 \
              sg13g2_inv_1:1 sg13g2_mux2_1:1 sg13g2_a22oi_1:1 sg13g2_nand3_1:1 sg13g2_buf_2:1

# RESET TREE
# Recovery of the clk-domain reset is tight at 6.25 ns, so its synchronizer
# starts the tree from the middle of the block.
RESET_ROOT = u_clk_reset.stage*

# RECURRENCE
# The step is in the RTL, so no margin is kept for a later change. The
# stage-3 read registers drove the read-back to the register file 1.3 mm
# away, so their loads beyond 300 um go to a buffer beside them, as do
# CTRL[8]'s, which reach all four accumulators. The delta registers stood
# 1.1 mm from their accumulator, so they move to it after global placement,
# with the buffers and inverters that the placer put on their nets, and
# the multiplier's last stage takes the wire. At placement no driver takes
# a wire of more than 800 um. Every register that starts the recurrence
# gives its loads beyond 500 um to a buffer beside it after each timing
# repair, which can take out the buffer that stood there (the level's rule
# is 1,000 um).
RECURRENCE_SLACK_MIN = 0
MAX_WIRE_LENGTH      = 800
REGISTER_PULL        = *u_lrn_mul.out_i* *u_lrn_mul.out_q*
REGISTER_SPLIT       = *u_acc.read_data_s3* u_regs.leakage_enable*
RECURRENCE_STARTS    = *u_acc.select_* *u_acc.read_data_s3* *u_acc.write_data* *u_acc.gain_distance* \
                       *u_acc.valid_s3* *u_acc.bin_s3* *u_lrn_mul.out_* u_regs.leakage_enable*

# CLOCK TREE
# The chip balances its clocks to the base's insertion delays (means of
# 1.945 ns for clk and 1.956 ns for pclk at the slow corner on extracted
# wires). With the tree builder's own root cell, a buf_4 placed 190 um from
# the clk pin, the level's tree came out 0.17 ns later than the base's; a
# buf_16 at the root brings it to the base's. The pclk tree stops within the
# 0.05 ns tolerance below its target and came out 0.07 ns early on extracted
# wires, inside the 0.1 ns that the chip allows.
CLOCK_ROOT_CELL   = sg13g2_buf_16
CLOCK_ROOT_TARGET = clk 1.96 pclk 1.97

# The memories' clocks came out up to 0.12 ns ahead of the 0.4 ns lead that
# the tree is built with, against a window of 0.3 to 0.5 ns, so the level
# builds 0.35 ns.
MACRO_CLOCK_LEAD = 0.35

# CLOCK ECO
# A delay buffer in front of a leaf added from 0.06 to 0.18 ns on the level's
# first layouts, the most where it drove a leaf of the largest size, and in
# front of one leaf behind a clock gate it moved the gate's other leaves up
# to 0.035 ns earlier, since it lightened the gate's load. A buffer after
# the leaf, beside it, adds 0.076 to 0.121 ns (median 0.088) and leaves the
# leaf's driver as it was, so a leaf early by more than 0.05 ns gets one.
# Gated branches still come out up to 0.095 ns late, so the others are
# judged against the mean plus 0.02 ns. The clock report read leaves up to
# 0.02 ns earlier than the stage's own figures, so a second pass judges
# them again on the wires that the first routed. A leaf that the first pass
# moved up a level came out 0.183 ns early, and one buffer after it left
# its registers 0.094 ns early, so a leaf gets as many buffers as come
# nearest its earliness, at 0.088 ns each.
CLOCK_ECO_EARLY      = 0.05
CLOCK_ECO_AFTER_CELL = sg13g2_buf_8
CLOCK_ECO_AFTER_STEP = 0.088
CLOCK_ECO_BESIDE     = 1
CLOCK_ECO_REFERENCE  = 0.02
CLOCK_ECO_PASSES     = 2

# Leaves behind one gate came out up to 0.11 ns late while the gate's other
# leaves stood near the mean, so the first pass moves a leaf late by more
# than 0.06 ns past that reference up one tree level, and the second pass
# judges it again. The stage judges on the slow corner alone,
# as the clock report does: with the fast corner loaded too, arrivals
# behind some gates read up to 0.07 ns off.
CLOCK_ECO_LATE    = 0.06
CLOCK_ECO_CORNERS = slow
