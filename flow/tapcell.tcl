# Well taps

# Taps 28 um apart in each row, offset by half that in alternate rows, keep
# every cell within the kit's 15 um of a tap. The halo clears the rows for
# 5 um around each SRAM, and the 50 um row pieces between the banks get
# their own taps.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 5 \
    -halo_width_y 5
