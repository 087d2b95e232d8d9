# Settings of global routing: M4 and M6 keep 22% of their tracks for the detailed router in place of
# the platform's 25%, then the 1.0 GHz grade's settings. The first trials on the grade's new tile
# left four edges one track over that reserve, three on M4 and one on M6, each with tracks free
# (run r21).
set_global_routing_layer_adjustment M4 0.22
set_global_routing_layer_adjustment M6 0.22
source $::env(COMMON_DIR)/global_route_settings.tcl
