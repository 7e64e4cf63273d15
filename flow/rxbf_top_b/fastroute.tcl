# ----------------------------------------------------------------------
# fastroute.tcl
# Routing layers and their capacity for global routing of the top
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top's cells fill a third of its rows, so fewer tracks are kept
# for pin access than in the partition. The buses along the band and
# the AXI wires in the gap beside the keep-out need the rest.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
