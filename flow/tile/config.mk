# =============================================================================
# config.mk
# Layout settings of the state tile
# =============================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = psd_tile
export DESIGN_NICKNAME = psd_tile
export PLATFORM        = asap7

# Netlist and constraints come from the project's own synthesis
export VERILOG_FILES   = $(TILE_NETLIST)
export SDC_FILE        = $(TILE_SDC)
export TILE_SDC

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT is the main threshold. SLVT goes to the paths that need it, and RVT
# serves paths with time to spare and the port drivers of the constraints.
export ASAP7_USE_VT    = LVT SLVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# The platform's own list is replaced, since it bars every scan flip-flop.
# DFFHQx4 has no scan twin, and negative-edge cells have no use here.
TILE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DHL* DLL*
override export DONT_USE_CELLS = $(TILE_DONT_USE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline of the specification, in um: 1,106 sites by 137 rows inside the
# margin, for the release 1.4 netlist at 68%
export TILE_OUTLINE       = 60.804 38.070
export CORE_UTILIZATION   = 68
export CORE_MARGIN        = 0.54
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl

export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(TILE_FLOW_DIR)/rows.tcl

# -----------------------------------------------------------------------------
# Pins and routing layers
# -----------------------------------------------------------------------------

# Every pin has a fixed place from the floorplan on
export IO_CONSTRAINTS        = $(TILE_FLOW_DIR)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Signals route on M2 to M5. M1 holds the cell pins and rails, and M6 only
# the supply straps: the top routes M6 across the tile between them, as its
# only horizontal layer over the tiles. The tile's global route filled 22% of
# M6 and 24% of M4 when its signals used M6 (release 1.1, run 64).
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.74

# Timing-driven placement keeps none of its trial resizes, which otherwise
# turn a sixth of the cells to SLVT
export GPL_KEEP_OVERFLOW             = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TILE_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL                = $(TILE_FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL         = $(TILE_FLOW_DIR)/place_repair.tcl

# Spare clusters, columns by rows of an even grid over the core
export PSD_SPARE_GRID                = 4 2

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The tree is built of LVT buffers alone. With SLVT among them the tree
# builder chose SLVT for its upper levels and small clusters for its leaves,
# which drew some 0.1 mW more at TT, for about 11 ps less insertion at SS.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                      BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                      BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Port budgets follow the tree, so the constraints are read again after it
# and the flow's own repair after the tree is replaced by that hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl

# The flat run at the top reads the tile some 4 to 6 ps worse than it times
# alone, so both repairs aim past that. Setup aims 2 ps further since the
# fixed pins, because routing then took the survivor outputs from the
# repair's 8 ps to 5.8 ps at sign-off (run 146).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# -----------------------------------------------------------------------------
# Threshold swaps on the routed tile (eco.tcl), in ps
# -----------------------------------------------------------------------------

# Setup and hold are aimed past the flat run's loss. A cell moves to a slower
# threshold (SLVT to LVT, then LVT to RVT) only where the worst path through
# it keeps the guard on top of the setup margin.
export ECO_SETUP_MARGIN  = 7
export ECO_HOLD_MARGIN   = 7
export ECO_RECOVER_GUARD = 2

# Register paths keep this setup slack without the common clock path's
# credit, for the minimum period of the timing view (eco.tcl). It turned
# 1,083 cells to SLVT, 21.6% of the tile's cells (run 156).
export ECO_PERIOD_MARGIN = 18

# The sample, flag, reset and run inputs trade setup for hold in their sizes
# and thresholds, and the window that the fixed pins leave them is some 13 ps
# at the routed tile, where release 1.4 had 16.6 ps: 7 ps of setup with 9 ps
# of hold fits no choice (run 146: 12.8 and 4.6 ps), and 4 with 9 left 4.2 ps
# of setup (run 151). The flat run relies on 6 ps of hold at FF, which
# sign-off reads some 0.3 ps below the flow, so hold is aimed at 7 ps and
# setup takes the rest above 5 ps.
export ECO_INPUT_SETUP_MARGIN = 5
export ECO_INPUT_HOLD_MARGIN  = 7

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The stages' own metrics reports are left out. report_timing.tcl reads the
# placed, clocked and final stages at the slow corner instead.
export SKIP_REPORT_METRICS = 1
