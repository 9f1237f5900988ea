# Scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]

# In test mode the chip's clock generator passes clk straight to axil_clk,
# so both shift at 20 MHz in phase.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock ports come from separate branches of the chip's clock
# generator and may be 0.10 ns apart at the block's ports, so transfers
# between the clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 0.45 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.45 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axil_clk] -to [get_clocks clk]

# Mode
# Shift holds scan enable and test mode high, which opens every clock gate
# and passes the reset ports straight to the registers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only. Their late delays take the ratio of a
# flop's clock-to-output at ss to that at typical (2.1), their early delays
# 10% off, as in functional mode.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 2.10 -cell_delay $sram

# Design rules
set_max_transition 0.75 [current_design]

# Port groups
# Scan chain 7 holds the axil_clk flops, chains 0 to 6 the clk flops.
set register_inputs [get_ports {s_axil_* axil_rst_n scan_in[7]} -filter "direction == input"]
set register_outputs [get_ports {s_axil_* scan_out[7]} -filter "direction == output"]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready beam_data[*] beam_valid beam_line_start scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Ports on clk
set_input_delay {*}$clk_outside -max 15.0 $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set_output_delay {*}$clk_outside -max 15.0 $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# Ports on axil_clk
set_input_delay {*}$axil_outside -max 15.0 $register_inputs
set_input_delay {*}$axil_outside -min 0.0 $register_inputs
set_output_delay {*}$axil_outside -max 15.0 $register_outputs
set_output_delay {*}$axil_outside -min 0.0 $register_outputs
