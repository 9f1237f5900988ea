# Before global placement

# Buffer the ports with plain buffers
# Port buffering picks its own cell, and with the delay buffers free it
# took clkdlybuf4s15_1 (0.4 ns at ss) for 160 ports on route-11. Nothing
# in this stage repairs hold.
source [file join [file dirname [info script]] repair_cells.tcl]
set_dont_use [::delay_buffers]
