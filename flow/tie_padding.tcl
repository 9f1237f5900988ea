# Tie cell padding

# A conb_1 that abuts some cells (o21ai, and3) breaks the kit's npc.2
# spacing rule, so every legalization keeps a site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
