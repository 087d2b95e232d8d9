# Neighbor force macro, 1.1 GHz speed grade: the 1.0 GHz level's configuration, then what the grade
# changes (specification, Speed grades). The outline and the macro places follow from the tile's
# outline, which the grade keeps, by the same scripts.
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../nfp_top/config.mk

# every pin where the 1.0 GHz grade's top has it (BASE_DEF): the pin script would place them by
# this netlist
export FOOTPRINT_TCL = $(COMMON_DIR)/pins_from_def.tcl

# the top grid with two cut rows in its own stacks from M5 to M8
export PDN_TCL = $(GRADE_DIR)/pdn.tcl

# The tree builder's default rule, double spacing on the tree's root nets, is left off: on the
# gated branches' roots and the trunk it took the M6 tracks where the stacks land, and the 1.0 GHz
# top's global route overflowed there (run r17). Sign-off analyses no crosstalk.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L $(CTS_LIMITS) -apply_ndr none

# after the tree, the drain's output gates a buffer later, then the 1.0 GHz grade's steps
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl

# global routing with a smaller reserve on M4 and M6
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/global_route_settings.tcl

# after the repairs on the global routes, the input ports' buffers put back where a repair took
# them out
export POST_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/global_route_reports.tcl

# placement: the drain's output stage fenced into the east end zone
export PRE_GLOBAL_PLACE_TCL = $(GRADE_DIR)/place_settings.tcl
