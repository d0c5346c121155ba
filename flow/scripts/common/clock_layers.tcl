# Global routing keeps clock nets on the layers whose RC the tree was built
# with. The floorplan step sets these layers, but the setting is not saved in
# the database, so each later session that routes sets it again.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
