# Before global routing

source [file join [file dirname [info script]] tie_padding.tcl]

# Derate the routing layers
# met1 carries the rails and most pin access, and met2 the short hops
# between rows, so both keep a larger share free for the detailed router.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
