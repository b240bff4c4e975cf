# Global route preparation

# Derate M2 and M3 further than the platform's 0.25. After run 3's second
# detailed-route iteration, 2,045 of its 4,698 markers were on M2 and 1,528
# on M3, while global routing had counted them 25% and 38% used.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Route clock nets on M4 to M7, whose resistance is about half that of M2
# and M3, so that the routed tree keeps the slew that its M5 estimate gave
set_routing_layers -signal M2-M7 -clock M4-M7
