# RUN
# Pinned so that runs repeat. Raise to 8 only when the machine is otherwise idle.
ROUTE_THREADS ?= 4

# CORNERS
KIT_LIB          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FAST_LIBS        ?= $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
TYP_LIBS         ?= $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
ROUTE_CORNERS     = slow fast
EXTRACTION_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# PORTS
PORT_BUFFER = sg13g2_buf_4

# CLOCK TREE
# Trunks take Metal4 and Metal5, where nine tenths of their wire went before
# they were held there.
CTS_CLUSTER_SIZE   = 8
# Leaf clusters may span the block; bounds of 60 and 150 um gave more skew.
CTS_CLUSTER_DIAMETER = 1000
CTS_MAX_SKEW       = 0.05
CLOCK_TRUNK_LAYERS = Metal4-Metal5
MACRO_CLOCK_PINS   = A_CLK B_CLK
MACRO_CLOCK_LEAD   = 0.4
# Cell at the root of each clock's tree, or empty for the tree builder's own
# choice.
CLOCK_ROOT_CELL    =

# CLOCK GATES
CLOCK_GATE_CELL      = sg13g2_slgcp_1
CLOCK_GATE_INPUT     = CLK
CLOCK_GATE_OUTPUT    = GCLK
GATE_LIFT_LIMIT      = 0.06
GATE_LIFT_STEP       = 0.15
GATE_LIFT_LEVELS     = 3
GATE_LIFT_PASSES     = 4
GATE_LIFT_MACRO_RISE = 0.03
GATE_LIFT_SKEW_GROWTH = 0.03
GATE_COMP_LIMIT      = 0.05

# CLOCK ECO
# After detailed routing, a gated branch or a leaf early by more than this
# gets one buffer in front of its gate or leaf buffer.
CLOCK_ECO_EARLY  = 0.06
CLOCK_ECO_CELL   = sg13g2_buf_1
CLOCK_ECO_BESIDE = 0
CLOCK_ECO_PASSES = 1
CLOCK_ECO_GATED_LEAVES = 1
CLOCK_ECO_REFERENCE    = 0
# A leaf buffer late by more than this moves up one tree level in the first
# pass. Clock gates stay where they are. 0 leaves late leaves as they are.
CLOCK_ECO_LATE         = 0
# Corners of the clock ECO's session, where they differ from ROUTE_CORNERS.
CLOCK_ECO_CORNERS      =
# A cell that goes after an early leaf, on its output, in place of
# CLOCK_ECO_CELL in front of it. Empty keeps the cell in front.
CLOCK_ECO_AFTER_CELL   =
# Delay (ns) that one buffer after a leaf adds; where set, an early leaf
# gets as many as come nearest its earliness. Empty gives one.
CLOCK_ECO_AFTER_STEP   =
# Leaf cells that take another delay cell than CLOCK_ECO_CELL, as LEAF:DELAY.
CLOCK_ECO_CELL_FOR =

# ROOT DELAY
# Clocks and the mean register arrival at the slow corner that a new tree
# must reach, as the tree stage estimates it. Empty keeps the tree as built.
CLOCK_ROOT_TARGET =

# SHIFT BALANCE
BALANCE_REFERENCE   = clk
BALANCE_CLOCKS      = pclk
BALANCE_BUFFER      = sg13g2_buf_2
BALANCE_TOLERANCE   = 0.05
BALANCE_MAX_BUFFERS = 40

# TIMING REPAIR
# The router's extraction reads long paths of weak gates about 0.4 ns better
# than sign-off does at the slow corner, so setup repair aims past zero.
SETUP_MARGIN      = 0.2
SETUP_UNCERTAINTY = 0.22
HOLD_UNCERTAINTY  = 0.05
HOLD_MARGIN       = 0.05
MACRO_HOLD_MARGIN = 0.1
# Sign-off's fast corner read the crossing paths into the register file's
# table write data 0.05 ns tighter in shift than the router's extraction,
# so shift hold repair aims 0.1 ns past zero.
SHIFT_HOLD_MARGIN = 0.1

# GLOBAL ROUTE
# Metal2 is kept light because crowding it slows the detailed route most.
GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_CELL    = sg13g2_antennanp
ANTENNA_MARGIN  = 30

# DETAILED ROUTE
# A route still open after the time limit stops with its markers and fails.
DRT_END_ITER   = 64
DRT_SEED       = 0
DRT_TIME_LIMIT = 5400

# FINISH
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
KLAYOUT_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
LAYER_MAP    ?= $(KLAYOUT_TECH)/sg13g2.map
CELL_GDS     ?= $(KIT_LIB)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS    ?= $(KIT_LIB)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# CLOCK REPORT
CLOCK_CORNERS     = slow typ fast
CLOCK_SKEW_BUDGET = 0.15
MACRO_LEAD_RANGE  = 0.3 0.5
