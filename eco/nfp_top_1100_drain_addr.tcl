# Hand-written ECO patch of the 1.1 GHz top's routed database: g_tile[2].u_tile's drain_addr[2]
# takes a spare buffer of hub 0's group on a branch of its own
# In run r23 the hub delivers that input 3.6 ps under the tile's minimum at FF and 4.0 ps under at
# TT, the only tile input below its budget. The buffer and the detour to it add the delay; the
# path's setup slack at SS is over 300 ps.
set eco_expected {
  {{g_tile[2].u_tile} drain_addr[2] {_12592_}}
  {{spare_hub0_buf_0} A {spare_hub0_low}}
}
set eco_rewired {
  {g_tile[2].u_tile}
}
set eco_net_layers {}
set eco_connections {
  {{spare_hub0_buf_0} A {_12592_}}
  {{spare_hub0_buf_0} Y {eco_hub0_drain_addr_2}}
  {{g_tile[2].u_tile} drain_addr[2] {eco_hub0_drain_addr_2}}
}
