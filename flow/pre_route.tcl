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

# Put each SRAM output buffer over its pin
# The global router blocks every upward edge of the GCell row that holds a
# bank's top edge, on met2 and met4, and lets each pin on that edge out
# through one met4 track in its own GCell column. A buffer that
# legalization moved into the next column takes its neighbour's track, and
# on route-10 bank 5's dout0[30] found none left and ran 170 um along the
# row on met3. Each buffer goes to the nearest row off the bank with its
# input in the pin's column, and stays there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The global router's GCell is 15 met2 pitches, 6.9 um.
set gcell [expr {15 * [[[ord::get_db_tech] findLayer met2] getPitch]}]
set edge_margin [expr {round(0.5 * $dbu)}]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [$row getBBox] [$row getOrient] [$row getSpacing]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Tell whether a span of a row is free of fixed cells
proc span_free {taken y left right} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Find each buffer and the rows off its bank edge
set placed 0
set worst_move 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getType] ne "BLOCK"} {
        continue
    }
    set bank_box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin "[$bank getName]/[[$iterm getMTerm] getName]"
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || ![string match sram_out* [[[lindex $loads 0] getInst] getName]]} {
            error "pre_route: $pin drives [llength $loads] pins, not one SRAM output buffer"
        }
        set buffer [[lindex $loads 0] getInst]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set input_box [[[$buffer getMaster] findMTerm A] getBBox]
        set input_offset [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
        set column_left [expr {$gcell * ($pin_x / $gcell)}]
        set column_right [expr {$column_left + $gcell}]
        set width [[$buffer getMaster] getWidth]
        set top_edge [expr {$pin_y > ([$bank_box yMin] + [$bank_box yMax]) / 2}]
        set candidates {}
        foreach row $rows {
            lassign $row box orient site
            if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} {
                continue
            }
            if {$top_edge && [$box yMin] >= [$bank_box yMax]} {
                lappend candidates [list [expr {[$box yMin] - [$bank_box yMax]}] $row]
            } elseif {!$top_edge && [$box yMax] <= [$bank_box yMin]} {
                lappend candidates [list [expr {[$bank_box yMin] - [$box yMax]}] $row]
            }
        }

        # Take the nearest free sites with the input in the pin's column
        set location ""
        foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 2] {
            lassign [lindex $candidate 1] box orient site
            set base [expr {[$box xMin] + $site * round(($pin_x - $input_offset - [$box xMin]) / double($site))}]
            for {set step 0} {$step < 16 && $location eq ""} {incr step} {
                set x [expr {$base + $site * (($step + 1) / 2) * ($step % 2 ? 1 : -1)}]
                set input_x [expr {$x + $input_offset}]
                if {$input_x < $column_left + $edge_margin || $input_x > $column_right - $edge_margin
                    || $x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                if {[span_free $taken [$box yMin] $x [expr {$x + $width}]]} {
                    set location [list $x [$box yMin] $orient]
                }
            }
            if {$location ne ""} {
                break
            }
        }
        if {$location eq ""} {
            error "pre_route: no free site over $pin for [$buffer getName]"
        }
        lassign $location x y orient
        lassign [$buffer getLocation] old_x old_y
        set worst_move [expr {max($worst_move, abs($x - $old_x) + abs($y - $old_y))}]
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]

        # Keep the net and its buffer out of repair
        # Repair skips a kept net altogether. With the buffer alone kept,
        # route-9's repair after global routing stopped (RSZ-3006) when it
        # had to buffer in front of it, and once the buffer was set free,
        # route-10's repair chained buffers on the detoured net.
        $net setDoNotTouch 1
        $buffer setDoNotTouch 1
        incr placed
    }
}
puts [format "pre_route: %d SRAM output buffers placed over their pins and kept, moved at most %.2f um" \
    $placed [expr {$worst_move / double($dbu)}]]

# Legalize the cells that the buffers now overlap
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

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

# Leave the repairs after global routing to the hook that follows it
# The stock stage repairs slew and timing before its hook and reroutes each
# repair's nets without the congestion allowance, so a GCell one track over
# stops the stage (GRT-0232). It stopped so on route-14b, route-14d and
# mend-3, each time after a full route with no overflow (mend-3: one GCell
# at bank 3's read data pins, usage 22 of 19 horizontal tracks, after 397
# slew repair cells). The hook runs the same slew, setup and hold repairs
# with the allowance at both ends of each incremental route, and the
# detailed router resolves the few GCells one track over. The stock antenna
# repair then runs on the full route, before any repair, where its reroutes
# need no allowance (with the allowance, route-14c stopped after it on
# EST-0005).
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Keep the clock nets on met3 and met4
# The tree was built and timed with met3's resistance.
set_routing_layers -signal met1-met4 -clock met3-met4

# Double the spacing of the trunks
# Each trunk runs about 2 mm from its clock pin to the node over the region
# tops in nets of up to 800 um, beside signal wires whose coupling would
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
