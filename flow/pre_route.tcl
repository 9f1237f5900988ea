# Before global routing

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] repair_cells.tcl]

# Hold back more of met1 and met2 than of met3 and met4
# With 20% held back on every layer, the global route of route-6 used 35% of
# met1 against 22% of met4, and the detailed router's second pass still had
# 39,928 met1 shorts of its 57,053 violations, among the cells' pins and
# rails. The band now has room on the upper layers. On one placement,
# 40% and 30% on met1 and met2 left 1 overflow after 20 iterations without
# the clock nets (probe place-b4), and 45% and 35% left 15. met3 keeps 95%
# of its tracks, since it also carries the clock nets, and met4 all of them.
# A 6.9 um tile holds 7.5 met4 tracks, which the router rounds down after
# the adjustment, so 10% and 5% both left 6. With 6, the incremental route
# after repair on the 2,582 um outline stopped on one vertical overflow in
# the band (route-9), while met4 was 29% used.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0

# Set the SRAM output buffers free for repair
# They were kept from removal through placement and the tree. On route-9
# the repair after global routing stopped when it had to drive one of them
# through a buffer of its own (RSZ-3006 at bank 5's dout0[30]).
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_out* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr freed
    }
}
puts "pre_route: $freed SRAM output buffers set free for repair"

# Give the router 50 congestion iterations in place of the 30 that the
# flow's settings name
# With the clock nets on met3 and met4, route-8's first global route fell
# from 3,112 congestion reports after 5 iterations to 5 after 30, and stopped
# with 14 overflows, 9 of them on met3, at the foot of the bank column. The
# hook is read just before the router starts, so the change stays in this
# stage.
if {![regsub -- {-congestion_iterations \d+} $::env(GLOBAL_ROUTE_ARGS) {-congestion_iterations 50} ::env(GLOBAL_ROUTE_ARGS)]} {
    error "pre_route: GLOBAL_ROUTE_ARGS names no -congestion_iterations"
}

# Keep the clock nets on met3 and met4
# The tree was built and timed with met3's resistance.
set_routing_layers -signal met1-met4 -clock met3-met4

# Double the spacing of the trunks
# Each trunk runs about 2 mm from its clock pin to the node over the region
# tops in nets of up to 400 um, beside signal wires whose coupling would
# add to the delay that the tree was balanced with. The rule is given in
# microns, twice the technology's spacing of each layer, since this
# OpenROAD only warns (ODB-1009) on a multiple written as 2x and keeps the
# default. The tree's other nets keep the default spacing. With the rule on
# all 157 clock nets of 200 um or more, the band's met3 still overflowed
# after 100 iterations, where the trunks alone routed clean in 21.
set tech [ord::get_db_tech]
set spacings {}
foreach name {met3 met4} {
    set spacing [[$tech findLayer $name] getSpacing]
    lappend spacings $name [expr {2.0 * $spacing / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_spacing -spacing $spacings

# Stop if the rule lacks a spacing
set rule [[ord::get_db_block] findNonDefaultRule clock_spacing]
foreach name {met3 met4} {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] == 0} {
        error "pre_route: the clock spacing rule holds no spacing on $name"
    }
}

# Give it to the trunk nets
set spaced 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match *_trunk* [$net getName]]} {
        assign_ndr -ndr clock_spacing -net [$net getName]
        incr spaced
    }
}
if {$spaced == 0} {
    error "pre_route: no trunk net found for the clock spacing rule"
}
puts "pre_route: clock spacing rule $spacings um on $spaced trunk nets"
