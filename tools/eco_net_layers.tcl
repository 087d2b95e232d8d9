# ECO hook of the layout tool: the listed nets keep to the ECO's layers, by its own per-net range
set_net_routing -layers $::env(ECO_LAYERS) $held
