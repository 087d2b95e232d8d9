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
