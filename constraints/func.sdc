# Functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 11.764 [get_ports clk]

# The chip's clock generator divides clk by 2 for axil_clk, with its rising
# edges on every other rising edge of clk. Both are timed together.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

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
# Scan and the reset bypass are off in functional mode. The implementation
# flow sets SCAN_ENABLE_FREE to leave scan_en free, so that its hold repair
# also covers the shift paths. test_mode stays held, since it would open
# combinational paths from the port through the reset bypass to the
# AXI4-Lite outputs.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in both modes and constant in each of sign-off's,
    # so the flow does not repair its own paths at the functional clock.
    set_false_path -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only. Their late delays take the ratio of a
# flop's clock-to-output at ss to that at typical in the cell library (2.1),
# and their early delays 10% off. Read data leaves after the falling edge,
# so the path from an SRAM output to its register has half a period, and
# this margin stands for the slow corner there.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 2.10 -cell_delay $sram

# Design rules
# The flow's SRAM views lose their 0.04 ns input limit, which no cell meets,
# so this limit holds the SRAM address and mask pins instead.
set_max_transition 0.75 [current_design]

# Port groups
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set stream_outputs [get_ports s_axis_tready]
set beam_outputs [get_ports {beam_data[*] beam_valid beam_line_start}]
set register_inputs [get_ports s_axil_* -filter "direction == input"]
set register_outputs [get_ports s_axil_* -filter "direction == output"]

# Scan chain 7 holds the axil_clk flops, chains 0 to 6 the clk flops.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_test_inputs [get_ports {scan_in[7]}]
set register_test_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 $stream_outputs
set_load 0.030 [concat $beam_outputs $register_outputs [get_ports {scan_out[*]}]]

set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Stream from the decompressor
set_input_delay {*}$clk_outside -max 4.1 $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 4.1 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# Beam bus to the modulator driver
set_output_delay {*}$clk_outside -max 5.9 $beam_outputs
set_output_delay {*}$clk_outside -min 0.0 $beam_outputs

# AXI4-Lite registers
set_input_delay {*}$axil_outside -max 10.6 $register_inputs
set_input_delay {*}$axil_outside -min 0.0 $register_inputs
set_output_delay {*}$axil_outside -max 10.6 $register_outputs
set_output_delay {*}$axil_outside -min 0.0 $register_outputs

# The write VALIDs reach clk registers only through the bow-table
# announcement, in the clk cycle that ends at the write's axil_clk edge, so
# they get two clk cycles from the axil_clk edge that launches them. The
# register tests assert that this cycle never ends at a clk edge alone.
set_multicycle_path -setup -end 2 -from [get_ports {s_axil_awvalid s_axil_wvalid}] -to [get_clocks clk]
set_multicycle_path -hold -end 1 -from [get_ports {s_axil_awvalid s_axil_wvalid}] -to [get_clocks clk]

# Resets
set_input_delay {*}$clk_outside -max 5.9 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$axil_outside -max 5.9 [get_ports axil_rst_n]
set_input_delay {*}$axil_outside -min 0.0 [get_ports axil_rst_n]

# Test ports
set_input_delay {*}$clk_outside -max 5.9 $core_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_test_inputs
set_output_delay {*}$clk_outside -max 5.9 $core_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_test_outputs
set_input_delay {*}$axil_outside -max 5.9 $register_test_inputs
set_input_delay {*}$axil_outside -min 0.0 $register_test_inputs
set_output_delay {*}$axil_outside -max 5.9 $register_test_outputs
set_output_delay {*}$axil_outside -min 0.0 $register_test_outputs
