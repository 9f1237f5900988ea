# Clock tree faults

# Load one clk register's clock pin with 2 pF, as a leaf net left unbuffered
# would, so that its arrival runs past the insertion limit.
set sink [lindex [all_registers -clock clk -clock_pins -rise_clock clk] 0]
set_load 2.0 [get_nets -of_objects $sink]
puts "clock_tree_faults: 2 pF on the clock net of [get_full_name $sink]"
