# Before global routing of the lane

# With the platform's 0.25 on every layer, M2 and M3 carried most of the
# wire (lane-grt-1: 37% and 31% of their capacity, M5 to M7 at 8, 15 and
# 0.5%), and M2 end-of-line and M3 spacing led the flat block's detailed
# route (route-4). Reserving more of M2 and M3 moves the longer wires up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# lane-7 kept one net of 18 loads at up to 326.1 ps at SS after routing,
# with the flow's slew margin of 10% at every repair. The repair on global
# route parasitics aims 20% under the limits instead.
set ::env(SLEW_MARGIN) 20
