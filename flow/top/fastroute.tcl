# Global-route layers of the top, set before global routing (the floorplan
# stored the platform's flat 0.25 in the database)
#
# With the platform's flat 0.25, global routing left M5 at 7% and M7 at 0.3%
# of their tracks, and detailed routing's violations were mostly metal
# spacing on M3 and M4 and cut spacing on V3 and V4, in the gcells where the
# register file, the matchers and their buffers crowd. Less capacity on M2 to
# M4 moves those gcells' wires up to M5 to M7, which have room.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
