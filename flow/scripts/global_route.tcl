# ----------------------------------------------------------------
# global_route.tcl    Layer capacity ahead of global routing
# ----------------------------------------------------------------

# Metal2 is held back most, because a crowded Metal2 slows detailed
# routing far more than the extra length on the upper layers costs.
# Metal3 keeps more, because the buses that turn from the macro
# channels into the hub overflowed its horizontal capacity at 0.5.
# The placer keeps the flat setting of the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock nets keep to the two upper layers, whose resistance is a
# quarter of Metal2's and Metal3's, as the estimates assume (layer_rc.tcl).
set_routing_layers -clock Metal4-Metal5
