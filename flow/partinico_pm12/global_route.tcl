# ----------------------------------------------------------------------
# global_route.tcl      Lane antennas and layer capacity, derivative
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] antennas.tcl]

# The north channel carries the acquisition buses and the traffic out of
# the spine east to west, so it runs short of horizontal tracks first.
# Metal3 keeps a smaller reserve than at the 6-channel top.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
