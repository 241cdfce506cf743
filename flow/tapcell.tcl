# Taps

# Taps at 14 um keep every cell within the kit's 15 um of a tap, and rows are cut back to the macro halos.
set halo $::env(MACRO_HALO)
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
