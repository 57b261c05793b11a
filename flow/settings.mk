# PLATFORM
# The cells and technology come as the open flow's platform lays them out,
# which sign-off also reads. The kit's own technology file names its via
# rules differently.
KIT_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
TECH_LEF      ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF     ?= $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SLOW_LIBS     ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TRACKS_INFO   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info
WIRE_RC       ?= $(PLATFORM_DIR)/setRC.tcl

# RUN
# Four threads while the machine is shared. Results repeat only at the same count.
FLOW_THREADS  = 4

# FLOORPLAN
CORE_UTILIZATION = 52
CORE_WIDTH_RATIO = 2
DIE_MARGIN       = 10
# The released core and die in um. A later layout keeps them, so the block
# drops into the same slot with the same pins.
FIXED_CORE       = 2403.84 1202.04
FIXED_DIE        = 2446.08 1223.04
SITE_NAME        = CoreSite
MACRO_MASTER     = RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_GAP        = 25
SPINE_GAP        = 4
MACRO_HALO_PINS  = 20
MACRO_HALO       = 10
WEST_STRIP_MIN   = 150
TIE_HIGH         = sg13g2_tiehi L_HI
TIE_LOW          = sg13g2_tielo L_LO
TIE_FANOUT       = 8
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# SCAN
SCAN_CHAINS      = 8
SCAN_ENABLE_PORT = scan_en
SCAN_LOCKUP_CELL = sg13g2_dllrq_1
SCAN_OUT_BUFFER  = sg13g2_buf_2
SCAN_HOP_BUFFER  = sg13g2_buf_1
SCAN_HOP_LIMIT   = 60
# First stages of the synchronizers by instance name. No chain may end on one.
SCAN_SYNC        = *_sync?meta* *_reset?stage1*
SCAN_CHAIN_FILE  = $(FLOW_OUT)/scan_chains.tsv
# Registers that no chain may end on, beyond the synchronizers.
SCAN_END_AVOID   =

# GRID
GRID_RAIL_WIDTH   = 0.44
GRID_TOP_WIDTH    = 3.0
GRID_TOP_PITCH    = 90.0
GRID_TOP_OFFSET   = 20.0
GRID_MACRO_WIDTH  = 2.0
GRID_MACRO_PITCH  = 24.0
GRID_MACRO_OFFSET = 8.0

# PINS
PIN_LAYER_SIDES = Metal3
PIN_LAYER_ENDS  = Metal4
PIN_ORDER       = flow/pin_order.tsv

# GLOBAL PLACEMENT
DONT_USE = sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate4sd* \
           sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll*
PLACE_DENSITY       = 0.60
PLACE_OVERFLOW      = 0.10
PLACE_TIMING_DRIVEN = 1
PLACE_SEED          = 1
PLACE_WEST_UNITS    = u_envelope.* u_bridge.* u_regs.*
# Cells of a reset synchronizer that go to the middle of their loads.
RESET_ROOT          =
# Registers that go to the middle of their loads after global placement.
REGISTER_PULL       =
# Registers whose loads beyond the reach (um) go to a buffer beside them.
REGISTER_SPLIT       =
REGISTER_SPLIT_REACH = 300
REGISTER_SPLIT_CELL  = sg13g2_buf_4
# Registers that start the recurrence: after each timing repair, their
# loads beyond the reach (um) go to a buffer beside them.
RECURRENCE_STARTS      =
RECURRENCE_START_REACH = 500

# SPARES
# Each group holds the cells that the trial synthesis of the patched
# recurrence added to one accumulator, at the smallest drive.
SPARE_CELLS = sg13g2_nand2_1:43 sg13g2_nor2_1:35 sg13g2_a21oi_1:35 sg13g2_xnor2_1:27 \
              sg13g2_nand2b_1:23 sg13g2_inv_1:18 sg13g2_nor3_1:12 sg13g2_o21ai_1:11 \
              sg13g2_a22oi_1:9 sg13g2_nand3_1:8 sg13g2_a21o_1:6 sg13g2_xor2_1:5 \
              sg13g2_nor2b_1:5 sg13g2_and2_1:5 sg13g2_nor4_1:3 sg13g2_nand3b_1:3 \
              sg13g2_and4_1:3 sg13g2_and3_1:3 sg13g2_a221oi_1:2 sg13g2_nand4_1:1 \
              sg13g2_or4_1:1 sg13g2_or3_1:1 sg13g2_buf_1:1
SPARE_NEAR  = u_band0*u_tap0*u_acc* u_band0*u_tap1*u_acc* u_band1*u_tap0*u_acc* u_band1*u_tap1*u_acc*
SPARE_BITS  = write_data*
SPARE_WORDS = 2
SPARE_DENSITY = 0.5
# Columns and rows of generic groups over the core, each of SPARE_CELLS.
SPARE_GRID  =

# DETAILED PLACEMENT AND TIMING
PLACE_REPAIR_OPTIONS = -skip_pin_swap
# Longest wire (um) that one driver may take, or empty for no bound.
MAX_WIRE_LENGTH      =
RECURRENCE_CLOCK     = clk
RECURRENCE_ENDPOINTS = *u_acc*write_data*
RECURRENCE_SLACK_MIN = 2.5
