# Detailed placement padding

# Keep a site free on each side of every tie cell, because conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep a site free on each side of every full adder
# Clusters of the filter's adder tree left single gcells short of met2 tracks for their pins.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__fa_*] -left 1 -right 1
