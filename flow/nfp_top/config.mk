# Neighbor force macro: spine logic, four list SRAMs and sixteen tiles
export DESIGN_NAME = nfp_top
export DESIGN_NICKNAME = nfp_top
export PLATFORM = asap7

export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
TILE_VIEWS := $(abspath $(LEVEL_DIR)/../../build/nfp_tile/views)

# slow corner, LVT ahead of SLVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# macros: the tile's views and GDS from its own flow, and the list SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/nfp_tile.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(TILE_VIEWS)/nfp_tile_ss.lib
TILE_GDS ?= $(abspath $(LEVEL_DIR)/../../build/nfp_tile/final/nfp_tile.gds)
export ADDITIONAL_GDS = $(TILE_GDS)

# Layout steps time setup at the slow corner and hold at the fast one, the tile by its view of
# each. The SRAM has one view, used at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib $(TILE_VIEWS)/nfp_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib $(TILE_VIEWS)/nfp_tile_ff.lib

# floorplan: a 2:1 die from the tile's size, 12 um channels, 32 um end zones
export TILE_CHANNEL = 12
export END_ZONE = 32
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# layers: signals M2 to M7, M6 and M7 over the tiles, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
# The timing-driven placer's own buffering passes are not kept: they left 3,680 buffers in run r11,
# where the placement's repair and the repair after the tree buffer the same nets by their limits.
export GPL_KEEP_OVERFLOW = 0
# Port buffers are BUFx2, as the sign-off entries assume at every port, not the smallest buffer
# that the top's don't-use list leaves, which is now the delay cell HB1xp67.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk_core * clk_reg 2
export SCAN_MAX_FLOPS = 300
export PRE_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_reports.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/detail_place_reports.tcl

# clock tree: SRAM clock pins off the tree builder's sinks and hung on the register tree after it
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L $(CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 6

# Every clk_reg path needs 150 ps at the fast corner for its hold uncertainty, and the scan paths of
# 9,600 flops need a few buffers each, which took the stock cap of a fifth of the cells.
export HOLD_BUFFER_PERCENT = 40

# routing on M2 to M7
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_settings.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_reports.tcl
export POST_DETAIL_ROUTE_TCL = $(TOOL_HOOKS)/routed_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_reports.tcl
