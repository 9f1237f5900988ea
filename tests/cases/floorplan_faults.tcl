# Floorplan faults

# Break each floorplan target once on the placed design in memory, so that
# check_floorplan must fail on the notch, keep-out, orientation, pin and
# layer items.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus PLACED
        lappend banks $inst
    }
}

# Move the last bank into the notch
set die [$block getDieArea]
[lindex $banks end] setLocation [expr {[$die xMax] - 700 * $dbu}] [expr {[$die yMax] - 500 * $dbu}]

# Turn the first bank upright
[lindex $banks 0] setOrient R0

# Put another bank 20 um beside the first
set first [[lindex $banks 0] getBBox]
[lindex $banks 1] setLocation [expr {[$first xMax] + 20 * $dbu}] [$first yMin]

# Put the bank beside the notch 20 um from its inner vertical edge
set core [$block getCoreArea]
set upper [lindex $banks end-1]
set notch_edge [expr {round([$die xMax] * 0.6) - ([$die xMax] - [$core xMax])}]
$upper setLocation [expr {$notch_edge - 20 * $dbu - [[$upper getMaster] getWidth]}] [expr {round([$die yMax] * 0.55)}]

# Move a stream pin to the left edge
set bpin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 [expr {1600 * $dbu}] [expr {1 * $dbu}] [expr {round(1600.3 * $dbu)}]

# Route signals on met5
set ::env(MAX_ROUTING_LAYER) met5

# Add 10,000 unplaced buffers, about 4 points of starting utilization
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
for {set index 0} {$index < 10000} {incr index} {
    odb::dbInst_create $block $buffer "fault_buffer_$index"
}
