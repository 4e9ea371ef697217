# Global routing layers

# Signals use M2 to M7
# Clock nets above the last buffer level take the layers that the flow sets,
# M6 and M7 for the product rule. The router takes a clock net to be above
# that level when it reaches no register, clock gate or SRAM clock pin.
set_routing_layers -signal M2-M7 -clock $::env(GACRUX_CLOCK_LAYERS)

# Keep a quarter of every layer's tracks in reserve
set_global_routing_layer_adjustment M2-M7 0.25
