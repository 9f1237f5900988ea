# Clock tree trim on the global routes
#
# Used by the hook after global routing, with the procedures of
# clock_trim.tcl and the clock nets' layer figures of clock_layer_rc.tcl.

# Take a pad out again
# Its loads go back on its input net.
proc ::undo_pad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Count only register, latch and macro clock pins as sinks
# After global routing the tree's nets also carry the antenna diodes of
# the flow's antenna repair, whose pins the trim after the tree never saw.
# Counted as early sinks, two diodes 900 um apart got a pad of their own
# on route-13's first try, and that pad's net came out 1.1 ns in slew.
proc ::sink_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master getType] eq "BLOCK" || [regexp {__(s?df|s?dl|sdlclkp|edf|sedf)} [$master getName]]}]
}

# Pad the early branches to the target in two passes
# The target is the 99.5th percentile of the sinks' late arrivals. On
# mend-6 it lay among the 74 sinks below one detoured upper clk net
# (design review row R97), at 7.085 ns, so the trim delayed every other
# branch to them with 1,379 pads, and the worst setup slack fell from
# -0.21 to -0.56 ns. Mend-7 took the 99th percentile: 6.898 ns, 878 pads
# and -0.33 ns, but its router stopped on GRT-0228 in the setup repair
# that follows, so the 99.5th stands until a run with the 99th completes.
# Each pass is routed before the next is measured. The delay figures are
# taken 15% above those of the trim after the tree: on route-13's first
# trim on global routes the registers' median rose 0.475 ns where the
# figures asked 0.41 ns. A pad that legalization moved more than 20 um from
# the node that it serves is taken out again before the pass is routed:
# in the dense band that first trim had pads moved up to 300 um, whose
# nets then drove their sinks up to 0.8 ns late with 0.8 to 1.4 ns of
# slew, and the slew repair leaves clock nets alone.
proc ::trim_on_global_routes {} {
    set block [ord::get_db_block]
    set roots [list [$block findInst clk_root_buffer] [$block findInst axil_clk_root_buffer]]
    if {[lsearch $roots NULL] >= 0} {
        error "post_grt: a clock root buffer is missing"
    }
    set placement_cells $::delay_cells
    set placement_drivers $::chain_drivers
    set ::delay_cells [dict map {name delay} $placement_cells {expr {1.15 * $delay}}]
    set ::chain_drivers [dict map {name delay} $placement_drivers {expr {1.15 * $delay}}]
    set move_limit [expr {20 * [$block getDbUnitsPerMicron]}]

    rename ::pin_arrival ::tree_pin_arrival
    proc ::pin_arrival {iterm} {
        if {![::sink_pin $iterm]} {
            return ""
        }
        return [::tree_pin_arrival $iterm]
    }
    ::clock_layer_rc
    estimate_parasitics -global_routing
    ::report_arrivals "routed globally"
    set times [lsort -real [concat [::arrivals clk] [::arrivals axil_clk]]]
    set target [::percentile $times 0.995]
    foreach pass {1 2} {
        foreach root $roots {
            ::latest_below $root
        }
        set before $::delay_count
        global_route -start_incremental -allow_congestion
        foreach root $roots {
            ::pad_subtree $root $target 0.0
        }
        set spots [dict create]
        for {set i [expr {$before + 1}]} {$i <= $::delay_count} {incr i} {
            set inst [$block findInst "${::delay_prefix}_$i"]
            dict set spots $inst [$inst getLocation]
        }
        detailed_placement
        set undone 0
        dict for {inst spot} $spots {
            lassign $spot x y
            lassign [$inst getLocation] new_x new_y
            if {abs($new_x - $x) + abs($new_y - $y) > $move_limit} {
                ::undo_pad $inst
                incr undone
            }
        }
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        puts [format "post_grt: pass %d padded to %.3f ns with %d delay buffers, %d taken out again after legalization moved them" \
            $pass $target [expr {$::delay_count - $before - $undone}] $undone]
    }
    ::report_arrivals "trimmed"
    rename ::pin_arrival ""
    rename ::tree_pin_arrival ::pin_arrival
    set ::delay_cells $placement_cells
    set ::chain_drivers $placement_drivers
}
