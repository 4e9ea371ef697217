# Global routing layers

# Signals use M2 to M7. Clock nets above the last buffer level use only M6
# and M7, as the product rules ask; the router takes a clock net to be above
# that level when it reaches no register, clock gate or SRAM clock pin.
set_routing_layers -signal M2-M7 -clock M6-M7

# Keep a quarter of every layer's tracks in reserve
set_global_routing_layer_adjustment M2-M7 0.25
