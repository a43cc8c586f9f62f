# Routing layers and global-route reserves, shared by the global route and the ECO

# M1 carries the cell pins and is left to pin access. The clock stays on
# M5 and above, the layer its wire estimate assumed in the tree stage.
set_routing_layers -signal M2-M7 -clock M5-M7

# Every signal layer keeps at least a quarter of its tracks in reserve, so
# that zero overflow here leaves the detailed router room for its own
# detours. M2 and M3 keep more because they also serve pin access, where the
# detailed router's violations gather.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
