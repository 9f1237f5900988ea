# Placed design faults

# Break the placed design in memory and swap in faulty constraints, so that
# check_placed must fail on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro and an unconnected supply.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read constraints that name a missing port and leave outputs unconstrained
set ::env(SDC_FILE) [file join [file dirname [info script]] floorplan_placed_faults.sdc]

# Stack two banks and take one off the manufacturing grid
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend banks $inst
    }
}
set first [[lindex $banks 0] getBBox]
set moved [lindex $banks 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$first xMin] + 100 * $dbu + 1}] [$first yMin]
$moved setPlacementStatus FIRM

# Cut the supply of one bank
[[lindex $banks 2] findITerm vccd1] disconnect
