# Neighbor force tile, 1.1 GHz speed grade: the 1.0 GHz level's configuration, then what the grade
# changes (specification, Speed grades)
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../nfp_tile/config.mk

# Outline of the 1.0 GHz grade's tile (release 1.2), in place of one sized from this netlist's area,
# and every pin where that tile has it (BASE_DEF): the pin script would place them by this netlist.
undefine CORE_UTILIZATION
unexport CORE_UTILIZATION
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 58.752 116.64
export CORE_AREA = 1.08 1.08 57.672 115.56
export FOOTPRINT_TCL = $(COMMON_DIR)/pins_from_def.tcl

# The tree builder's double-spacing rule on the tree's root nets is left off, as at the top: with it
# the route ended one M4 track over at the tile's north end (specification, Speed grades).
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L $(CTS_LIMITS) -apply_ndr none

# Input minimums by corner (specification, Speed grades, Tile hold recovery). From the tree on, each
# stage reads the slow libraries alone (tools/grade.mk gives those stages an empty CORNERS) and
# times SS, TT and FF in one mode of the constraints each (corner_modes.tcl), so that repair judges
# every corner against its own minimums. The constraints take the corner from SIGNOFF_CORNER, as in
# sign-off; SS until the modes are made.
export GRADE_DIR
export SIGNOFF_CORNER = SS
export CORNER_LIBS_SS = $(WC_NLDM_LIB_FILES)
export CORNER_LIBS_TT = $(TC_NLDM_LIB_FILES)
export CORNER_LIBS_FF = $(BC_NLDM_LIB_FILES)
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/global_route_settings.tcl
export POST_DETAIL_ROUTE_TCL = $(GRADE_DIR)/detail_route_reports.tcl
export PRE_FINAL_REPORT_TCL = $(GRADE_DIR)/final_modes.tcl
export POST_FINAL_REPORT_TCL = $(GRADE_DIR)/final_reports.tcl

# Hold is repaired to 8 ps at every corner, and only where an end misses that (tools/
# hold_missed_only.tcl): the 1.0 GHz grade's 6 ps plus the 2 ps that the extracted layout read
# below the global routes' estimate in the first trial with that repair (run r21).
export HOLD_SLACK_MARGIN = 8
