# ----------------------------------------------------------------------
# global_route.tcl      Lane antennas and layer capacity before routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] antennas.tcl]

# With the shared reserve the spine east of the lanes showed 799 tracks
# of overflow, while the router finished every such run without a
# violation. The top keeps a smaller reserve, which left 8 to 15 tracks.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
