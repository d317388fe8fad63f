# Routing layers, for the router and for the estimates before it

# Estimates take the router's layers, so a net that crosses an SRAM row from
# north to south is priced with its way round through a gap.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_trunk_layers
