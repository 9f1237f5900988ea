# Well taps

# Taps 28 um apart in each row, offset by half that in alternate rows, keep
# every cell within the kit's 15 um of a tap. The halo clears the rows for
# 5 um beside each SRAM and 7.5 um above and below it, and the 50 um row
# pieces between the banks get their own taps.
# Each bank's top edge lies 0.8 um into a GCell row whose upward met2 and
# met4 edges the global router blocks across the bank, so a cell in the
# first row above it has no way up. On a trial of route-10 a clock delay
# buffer legalized there ran 642 um along the row and took 2.13 ns. With
# 7.5 um the first row starts above that GCell row.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 5 \
    -halo_width_y 7.5
