# Neighbor force tile, hardened once and placed sixteen times
export DESIGN_NAME = nfp_tile
export DESIGN_NICKNAME = nfp_tile
export PLATFORM = asap7

export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# slow corner, LVT ahead of SLVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Layout steps time setup at the slow corner and hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: 60% of the scan netlist, width over height 0.5
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 2.0
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# layers: signals M2 to M5 over the M1 cell pins, pins on M3, power pins on M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M3

# power grid, then the datapath registers in their bit slices
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bit_slices.tcl
export SLICE_REGISTERS = u_j_operand.position_q* u_slots.position_q* u_difference.difference_q* \
  u_accumulator.force_q* u_accumulator.drain_data* u_accumulator.jerk_q*

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk_core *
export SCAN_MAX_FLOPS = 300
export PRE_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_reports.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/detail_place_reports.tcl

# clock tree: the root gate at the clock pin, a tree of large buffers with bounded skew below it
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L $(CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl

# Hold is repaired 6 ps beyond zero at the fast corner: flat timing of the top reads hold inside
# the tile 4 to 6 ps worse than the tile alone.
export HOLD_SLACK_MARGIN = 6

# Setup is repaired 20 ps beyond zero at the slow corner: the final slack of one netlist spread
# from +4.7 to +25.8 ps between layouts of nearly the same floorplan (run r09), and 20 ps of margin
# gave +30.9.
export SETUP_SLACK_MARGIN = 20

# routing on M2 to M5, cells filled
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_settings.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_reports.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/detail_route_reports.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_reports.tcl
