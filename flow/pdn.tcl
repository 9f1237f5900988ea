# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met1 rails, met4 straps upright and met5 straps across. The met5 straps
# are the block's supply pins and the only met5 that the block uses.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The core's met5 straps run over the SRAMs and drop onto their met4
# supply pins, vccd1 and vssd1, at both sides of each macro.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
