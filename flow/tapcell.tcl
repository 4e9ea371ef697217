# Taps and end caps

# Cut rows around the macros
# The halo keeps standard cells clear of the SRAM pins on M4, and every row in
# a channel still gets an end cap at each end and taps at the kit's distance.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
