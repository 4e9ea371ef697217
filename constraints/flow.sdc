# Gacrux-ME flow constraints

# Time the functional mode with the test controls free
set ::gacrux_test_free 1
source $::env(GACRUX_FUNC_SDC)
