# The flow's wire figures for one loaded corner
#
# flow/layer_rc.tcl names both corners. A session that loads one corner,
# as the clock-tree and timing listings do, keeps that corner's figures.
# Set ::rc_corner first.
rename set_layer_rc ::flow_set_layer_rc
rename set_wire_rc ::flow_set_wire_rc
proc set_layer_rc {args} {
    if {[lindex $args [expr {[lsearch $args -corner] + 1}]] eq $::rc_corner} {
        ::flow_set_layer_rc {*}$args
    }
}
proc set_wire_rc {args} {
    if {[lindex $args [expr {[lsearch $args -corner] + 1}]] eq $::rc_corner} {
        ::flow_set_wire_rc {*}$args
    }
}
