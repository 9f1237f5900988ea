# Constraints with faults

# Clocks
create_clock -name clk -period 11.764 [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

# A port name that matches nothing, and no output delays, which leaves
# every output an unconstrained endpoint
set_input_delay -clock clk -max 4.1 [get_ports s_axis_data*]
