# Routing layers and via resistance, for the router, the estimates and extraction

# Estimates take the router's layers, so a net that crosses an SRAM row from
# north to south is priced with its way round through a gap.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_trunk_layers

# Via resistance, in kohm for the estimates, which also sets it for extraction
dict for {via ohms} $via_resistance {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
