# Global routing keeps clock nets on the layers whose RC the tree was built
# with. The floorplan step sets these layers and the database keeps them: a
# global route of the top without this script gave the same guides. Each
# session that routes sets them again, so that the layers do not rest on that.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
