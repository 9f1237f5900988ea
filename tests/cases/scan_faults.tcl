# Scan chain faults

# Break the chains once on the placed design in memory, so that
# check_floorplan must fail on the chains item alone.
set block [ord::get_db_block]

# Find the flop that drives a port through its buffer
proc chain_end {block port} {
    set buffer [[[$block findBTerm $port] getNet] getFirstOutput]
    return [[[[$buffer getInst] findITerm A] getNet] getFirstOutput]
}

# Clock the last flop of chain 1 from axil_clk
set flop [[chain_end $block {scan_out[1]}] getInst]
puts "scan_faults: [$flop getName] moves to axil_clk"
[$flop findITerm CLK] connect [[$block findBTerm axil_clk] getNet]

# End chain 2 on the first stage of the core reset synchronizer
set first [$block findInst {u_core_reset.stage\[0\]$_DFF_P_}]
set buffer [[[[$block findBTerm {scan_out[2]}] getNet] getFirstOutput] getInst]
puts "scan_faults: scan_out\[2\] now hangs from [$first getName]"
[$buffer findITerm A] connect [[$first findITerm Q] getNet]

# Take the scan enable of the last flop of chain 3 from test_mode
set flop [[chain_end $block {scan_out[3]}] getInst]
puts "scan_faults: [$flop getName] takes its scan enable from test_mode"
[$flop findITerm SCE] connect [[$block findBTerm test_mode] getNet]
