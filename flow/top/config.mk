# =============================================================================
# config.mk
# Layout settings of the detector top level
# =============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = psd_top
export DESIGN_NICKNAME = psd_top
export PLATFORM        = asap7

# Netlist and constraints come from the project's own synthesis
export VERILOG_FILES   = $(TOP_NETLIST)
export SDC_FILE        = $(TOP_SDC)
export TOP_SDC
export PSD_FLOW_DIR    = $(TOP_FLOW_DIR)

# The flow leaves scan_en free, so that repair also sees the shift paths
export PSD_SCAN_ENABLE_FREE = 1

# -----------------------------------------------------------------------------
# Libraries, corners and the tile
# -----------------------------------------------------------------------------

export ASAP7_USE_VT    = LVT SLVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(TOP_TILE_LIB_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_TILE_LIB_FAST)

# The smallest inverters and buffers are barred too: repair had put them at
# the head of 100 um shuffle wires, with edges of 150 to 230 ps.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DHL* DLL* \
                                 INVx1_* INVx2_* BUFx2_*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Die and core follow from the tile's size, the channels and the strips
export PSD_CHANNEL         = 12.0
export PSD_ASPECT          = 1.5
export PSD_CORE_MARGIN     = 1.08
export PSD_WEST_STRIP      = 22.0
export PSD_EAST_STRIP      = 13.0
export PSD_SOUTH_STRIP     = 14.0

# No column is mirrored. The tile's slot pins lie toward the west end of its
# north and south edges and its branch outputs toward the east end, so column
# 1 placed R0 keeps its slot pins away from the middle of the array and turns
# its branch outputs toward their successors, and each vertical channel faces
# the static inputs of one column only.
export PSD_MIRRORED_COLUMNS =

# Row 0 is mirrored north to south, so that its survivor pins use the south
# channel, which held only its branch pins, and the channel between rows 0
# and 1 holds the branch pins of both rows.
export PSD_MIRRORED_ROWS    = 0

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# Cells of each strip, by name
export PSD_WEST_CELLS      = u_equalizer.* u_control.equalizer_taps* u_reset_sync.*
export PSD_EAST_CELLS      = u_output.*
export PSD_SOUTH_CELLS     = u_apb.* u_control.* u_target.*
export PSD_PICK_CELLS      = g_column*u_pick.*

# Strips whose registers take the gates between them along. The equalizer's
# gates stay free: held in the 24.5 um west strip, its tap and sample nets ran
# along the strip and its first stage missed by 190 ps.
export PSD_GATE_STRIPS     = south_strip east_strip

export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Pins and routing layers
# -----------------------------------------------------------------------------

# Every pin has a fixed place from the floorplan on
export IO_CONSTRAINTS        = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# M8 and M9 carry the supply mesh alone
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60
export PRE_GLOBAL_PLACE_TCL          = $(TOP_FLOW_DIR)/place_setup.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/post_global_place.tcl
export PSD_SYNC_FIRST                = *stage_first*

# Channel spans that global placement keeps clear of the top's own logic
export PSD_SOFT_BLOCKAGES = h 0 1  h 0 2  h 1 1  h 1 2  v 1 1  v 1 2

# Spare clusters beside the units, by the names of their cells, and at
# crossings of the channels that hold the shuffle repeaters (vertical,
# horizontal, counted from 1 between the tiles). The crossings of the channel
# between rows 1 and 2 are left free, since the global route's remainder lies
# there. The three of the channel between rows 0 and 1 and two of the channel
# between rows 2 and 3 keep every register within 60 um of a cluster. With the
# middle crossing of rows 2 and 3 alone, a survivor register of column 2 lay
# 72.2 um from a cluster (run 203), and with the three of the channel between
# rows 1 and 2 and the middle one of rows 0 and 1 left 80 um (run 79).
# The APB cluster stands at the centre of the APB block's own registers: with
# the control's registers in its box it stood in the channel north of the
# strip and left an APB register 72.3 um away in the smaller die (run 158).
export PSD_SPARE_UNITS     = equalizer {u_equalizer.*} target {u_target.*} pick {g_column*u_pick.*} \
                             output {u_output.*} apb {u_apb.*}
export PSD_SPARE_CROSSINGS = 1 1  2 1  3 1  2 3  3 3

# Tie cells of the metal revision, two a bit, placed beside the APB registers
export PSD_REVISION_CELLS  = u_apb.u_revision.g_bit*.u_*
export PSD_REVISION_BITS   = 4
export PSD_REVISION_BESIDE = u_apb.*

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The tree of clk reaches the 16 tile pins and the top's registers, and is
# balanced against the tiles' own insertion delay from their timing views.
# The tree builder's own options come from the tool layer (CTS_ARGS).
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl

# The tree is built of SLVT buffers (pre_cts.tcl). Left to choose, the tree builder took
# RVT buffers for the layout with the tiles' M6 open (153 of 153, runs 71 and
# 72), and the mean insertion delay of clk at SS rose from 309.5 ps (SLVT
# buffers, release 1.1) to 420.0 ps. The SoC balances its own tree to that
# delay, and every 5% derate of it widens the gap between the timing views
# and sign-off at the ports. An LVT tree took 176 buffers against 137, doubled
# the skew at the top's registers to 31.6 ps at SS, and slowed the edges at
# the flip-flops, whose clock pins then drew more than the buffers saved
# (run 107).
export PSD_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                           BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

# Hold repair takes BUFx3 and larger, since the smaller buffers and the delay
# cells are barred
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5

# Threshold recovery on the extracted routes keeps every path through a
# swapped cell 35 ps past setup at SS, and every shuffle connection 10 ps
# under its bound. Sign-off's extraction and reference registers give the
# long port and shuffle wires 7 to 16 ps less slack than the flow's timing
# does, and the shuffle report reads the wires some 6 ps longer: with 20 ps
# sign-off read +4.2 ps, with 30 ps +16.8 ps on main's later tile (run
# record 34).
export PSD_RECOVER_SETUP_MARGIN  = 35
export PSD_RECOVER_SHUFFLE_GUARD = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Overflow is judged at global routing, before the detailed router starts
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------

# The supply mesh on M8 and M9 needs resistance for the final report's
# drop analysis, and the tile's GDS is merged into the top's
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_setup.tcl
export ADDITIONAL_GDS       = $(TOP_TILE_GDS)

export SKIP_REPORT_METRICS = 1
