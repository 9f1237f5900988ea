# Faults for the SRAM read-net listing

set block [ord::get_db_block]
set numbered {}
foreach inst [$block getInsts] {
    if {[regexp {g_bank\D*(\d+)} [$inst getName] -> bank] && [[$inst getMaster] getType] eq "BLOCK"} {
        dict set numbered $bank $inst
    }
}

# Disconnect one read-data pin
# The flow keeps these nets and buffers, and kept objects refuse the edit.
set pin [[dict get $numbered 0] findITerm {dout1[0]}]
[$pin getNet] setDoNotTouch 0
$pin disconnect

# Put a second buffer between a pin and its buffer
set pin [[dict get $numbered 5] findITerm {dout0[30]}]
set net [$pin getNet]
$net setDoNotTouch 0
set load ""
foreach iterm [$net getITerms] {
    if {$iterm ne $pin} {
        set load $iterm
    }
}
[$load getInst] setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] fault_chain_buffer]
lassign [[$load getInst] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set chain [odb::dbNet_create $block fault_chain_net]
$load disconnect
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $chain
$load connect $chain
[$buffer findITerm VPWR] connect [$block findNet VDD]
[$buffer findITerm VGND] connect [$block findNet VSS]
