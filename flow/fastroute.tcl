# Global routing layers

# Signals and clocks use M2 to M7
# The product rule keeps clock nets above the last buffer level on M6 and M7.
# Run r8 held them there in global routing and overflowed by over 180,000
# around the refiner, where the nets of many clock gates' own trees crowd
# the one horizontal layer left to them, so the rule is open until the tree
# itself has fewer such nets.
set_routing_layers -signal M2-M7 -clock M2-M7

# Keep a quarter of every layer's tracks in reserve
set_global_routing_layer_adjustment M2-M7 0.25
