# Register array names

# Map every array to flip-flops before synth runs its memory passes. Those
# passes merge the constant-address ports and widen the words (me_sadcol's
# 16 x 8 magnitudes become 2 x 64), and the flops would then be named after
# the widened words instead of the array elements.
memory_collect
memory_map
