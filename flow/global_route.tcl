# Global route settings

# Keep capacity free on the lower layers for pin access
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set the wire parasitics that the global route's timing and repairs estimate with
source [file join $::env(FLOW_ROOT) flow wire_rc.tcl]
