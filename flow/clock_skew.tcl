# Clock skew sizing on the routed database

# Tree nodes and their sinks
# A node is a clock buffer or delay buffer; clock gates keep their size.
# Its sinks are the register and macro clock pins below it, through gates.
proc ::skew_node {inst} {
    return [regexp {__(clkbuf_\d+|clkdlybuf4s\d+_1)$} [[$inst getMaster] getName]]
}

proc ::skew_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc ::skew_walk {inst} {
    set output [::skew_output $inst]
    set nodes {}
    set sinks {}
    if {$output ne ""} {
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && $pin ne "NULL" && [dict exists $::skew_sinks [get_full_name $pin]]} {
                lappend sinks $pin
            } elseif {[regexp {__(clkbuf|clkdlybuf4s|sdlclkp)} [[$load getMaster] getName]]} {
                lappend nodes $load
                lassign [::skew_walk $load] below_nodes below_sinks
                lappend sinks {*}$below_sinks
            }
        }
    }
    set ::skew_children($inst) $nodes
    set ::skew_below($inst) $sinks
    return [list $nodes $sinks]
}

# Offsets of a node's sinks from the register means
# Late arrivals at ss and early ones at ff, since a session with both
# corners loaded reports the slow corner's late arrival and the fast
# corner's early one.
proc ::skew_offsets {inst} {
    set low_slow 1e9
    set high_slow -1e9
    set low_fast 1e9
    set high_fast -1e9
    foreach pin $::skew_below($inst) {
        set slow [expr {[get_property $pin arrival_max_rise] - $::skew_mean_slow}]
        set fast [expr {[get_property $pin arrival_min_rise] - $::skew_mean_fast}]
        set low_slow [expr {min($low_slow, $slow)}]
        set high_slow [expr {max($high_slow, $slow)}]
        set low_fast [expr {min($low_fast, $fast)}]
        set high_fast [expr {max($high_fast, $fast)}]
    }
    return [list $low_slow $high_slow $low_fast $high_fast]
}

proc ::skew_slew_ok {inst} {
    set output [::skew_output $inst]
    set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
    set leaf 0
    foreach iterm [[$output getNet] getITerms] {
        set load [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$load ne "" && $load ne "NULL" && [dict exists $::skew_sinks [get_full_name $load]]} {
            set leaf 1
        }
    }
    return [expr {[get_property $pin slew_max] <= ($leaf ? $::skew_leaf_slew : $::skew_node_slew)}]
}

# Step a node through slower or faster masters while it helps
# Each step is timed. A step that takes the node's sinks past the other
# bound at ss, or past the tree's other end at ff, or the node's slew past
# its bar, is taken back and ends the walk.
proc ::skew_step {inst direction} {
    set order $::skew_masters
    if {$direction eq "faster"} {
        set order [lreverse $order]
    }
    set changed 0
    while {1} {
        set master [[$inst getMaster] getName]
        set index [lsearch $order $master]
        if {$index < 0 || $index == [llength $order] - 1} {
            break
        }
        set next [[ord::get_db] findMaster [lindex $order [expr {$index + 1}]]]
        set x [fit_position $inst [$next getWidth]]
        if {$x eq ""} {
            break
        }
        lassign [::skew_offsets $inst] low_slow high_slow low_fast high_fast
        $inst swapMaster $next
        lassign [::skew_offsets $inst] new_low_slow new_high_slow new_low_fast new_high_fast
        if {$direction eq "slower"} {
            set good [expr {$new_low_slow > $low_slow && $new_high_slow <= $::skew_high - $::skew_guard
                && $new_high_fast <= $::skew_high_fast}]
        } else {
            set good [expr {$new_high_slow < $high_slow && $new_low_slow >= $::skew_low + $::skew_guard
                && $new_low_fast >= $::skew_low_fast}]
        }
        if {!$good || ![::skew_slew_ok $inst]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            break
        }
        settle $inst $x
        incr changed
        if {($direction eq "slower" && $new_low_slow >= $::skew_low)
            || ($direction eq "faster" && $new_high_slow <= $::skew_high)} {
            break
        }
    }
    return [expr {$changed > 0}]
}

# Walk down from the root, moving each node whose sinks lie at one end
# The node highest in the tree whose sinks all lie on one side takes the
# change, so that the fewest cells move: a node is made faster only when
# every sink below it is after the mean.
proc ::skew_balance {inst direction} {
    set moved 0
    if {[::skew_node $inst] && ![regexp {_root_buffer$|_trunk_buffer|_top$} [$inst getName]]
            && ![$inst isDoNotTouch] && [llength $::skew_below($inst)]} {
        lassign [::skew_offsets $inst] low_slow high_slow
        if {$direction eq "slower" && $low_slow < $::skew_low && $high_slow < $::skew_high - $::skew_guard} {
            set moved [::skew_step $inst slower]
        } elseif {$direction eq "faster" && $high_slow > $::skew_high && $low_slow > 0.0} {
            set moved [::skew_step $inst faster]
        }
        if {$moved} {
            lassign [::skew_offsets $inst] low_slow high_slow
            puts [format "eco: clock node %s to %s, sinks %+.3f to %+.3f ns from the mean at ss" \
                [$inst getName] [[$inst getMaster] getName] $low_slow $high_slow]
        }
    }
    foreach child $::skew_children($inst) {
        incr moved [::skew_balance $child $direction]
    }
    return $moved
}

# Collect the sinks of the clk tree and walk it from its root
# Late arrivals at ss and early ones at ff are taken from the register
# clock pins; the SRAM clock pins count as sinks but not in the means.
proc ::skew_setup {} {
    set ::skew_guard 0.02
    set ::skew_leaf_slew 0.22
    set ::skew_node_slew 0.35
    set ::skew_masters {}
    foreach name {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1
            clkdlybuf4s25_1 clkdlybuf4s50_1} {
        lappend ::skew_masters sky130_fd_sc_hd__$name
    }
    set ::skew_registers [all_registers -clock clk -clock_pins -rise_clock clk]
    set macros [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] \
        -filter "name == clk0 || name == clk1"]
    set ::skew_sinks [dict create]
    foreach pin [concat $::skew_registers $macros] {
        dict set ::skew_sinks [get_full_name $pin] 1
    }
    set ::skew_root [[ord::get_db_block] findInst clk_root_buffer]
    if {$::skew_root eq "NULL"} {
        error "eco: clk_root_buffer is missing"
    }
    ::skew_walk $::skew_root
}

# Take the register means again
proc ::skew_means {} {
    set sum_slow 0.0
    set sum_fast 0.0
    foreach pin $::skew_registers {
        set sum_slow [expr {$sum_slow + [get_property $pin arrival_max_rise]}]
        set sum_fast [expr {$sum_fast + [get_property $pin arrival_min_rise]}]
    }
    set ::skew_mean_slow [expr {$sum_slow / [llength $::skew_registers]}]
    set ::skew_mean_fast [expr {$sum_fast / [llength $::skew_registers]}]
}

# The tree's target window at ss
# Figures are on the late basis at ss and the early basis at ff, 5% off the
# midpoint that the clock-tree check uses.
set ::skew_window [expr {1.05 * 0.45}]

# Give the delay buffers of the clk tree the lightest drive that serves
# The trims build their chains from clock buffers of nearly the same delay
# but not the same power: on the release 1.3 attempt the 432 clkbuf_16
# delay buffers drew about 15 uW each at tt on the workload and the 1,328
# clkbuf_4 about 4.6 uW, against 2.1 uW for a clkbuf_1, 13.06 mW for all
# 1,926 (route-14's listing). Each delay buffer with at most 64 sinks below
# it tries the lighter sizes from the lightest up, each timed on the
# extraction, and keeps the first whose output slew stays under the bars
# (0.20 ns on a leaf net, for the clock pins' 150 ps bar at tt, and 0.35 ns
# above) and whose sinks stay within the target window about the register
# mean at ss, or no further out than they were, and within the tree's ends
# at ff. The balance that follows evens out what the swaps moved.
proc ::lighten_delay_buffers {} {
    set half [expr {$::skew_window / 2}]
    set lighter {}
    foreach name {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16} {
        lappend lighter sky130_fd_sc_hd__$name
    }
    ::skew_means
    lassign [::skew_offsets $::skew_root] tree_low tree_high tree_low_fast tree_high_fast
    puts [format "eco: clk sinks %+.3f to %+.3f ns at ss, %+.3f to %+.3f ns at ff, before the delay buffers are made lighter" \
        $tree_low $tree_high $tree_low_fast $tree_high_fast]
    set leaf_slew $::skew_leaf_slew
    set ::skew_leaf_slew 0.20
    set swaps [dict create]
    set tried 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_(grt_)?delay_\d+$} [$inst getName]] || ![info exists ::skew_below($inst)]
                || [$inst isDoNotTouch]} {
            continue
        }
        set count [llength $::skew_below($inst)]
        set master [[$inst getMaster] getName]
        set current [lsearch $lighter $master]
        if {$count == 0 || $count > 64 || $current <= 0} {
            continue
        }
        incr tried
        lassign [::skew_offsets $inst] low_slow high_slow low_fast high_fast
        foreach name [lrange $lighter 0 [expr {$current - 1}]] {
            set next [[ord::get_db] findMaster $name]
            set x [fit_position $inst [$next getWidth]]
            if {$x eq ""} {
                continue
            }
            $inst swapMaster $next
            lassign [::skew_offsets $inst] new_low_slow new_high_slow new_low_fast new_high_fast
            set good [expr {$new_low_slow >= min($low_slow, -$half) && $new_high_slow <= max($high_slow, $half)
                && $new_low_fast >= min($low_fast, $tree_low_fast)
                && $new_high_fast <= max($high_fast, $tree_high_fast)}]
            if {$good && [::skew_slew_ok $inst]} {
                settle $inst $x
                dict incr swaps "[string map {sky130_fd_sc_hd__ {}} $master] to [string map {sky130_fd_sc_hd__ {}} $name]"
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    set ::skew_leaf_slew $leaf_slew
    set total 0
    set text {}
    dict for {swap count} $swaps {
        incr total $count
        lappend text "$count $swap"
    }
    ::skew_means
    lassign [::skew_offsets $::skew_root] low_slow high_slow low_fast high_fast
    puts [format "eco: %d of %d clk delay buffers made lighter (%s), clk sinks %+.3f to %+.3f ns at ss, %+.3f to %+.3f ns at ff" \
        $total $tried [join $text ", "] $low_slow $high_slow $low_fast $high_fast]
}

# Balance the clk tree
# The late end is brought in first, to the register mean plus half the
# tree's target at ss, and the early end then up to a window below the
# latest sink that is left.
proc ::balance_clock_skew {} {
    set window $::skew_window
    ::skew_means
    lassign [::skew_offsets $::skew_root] low_slow high_slow low_fast high_fast
    puts [format "eco: clk sinks %+.3f to %+.3f ns from the mean at ss (late), %+.3f to %+.3f ns at ff (early)" \
        $low_slow $high_slow $low_fast $high_fast]

    # Bring the late end in, then the early end up
    set root $::skew_root
    set ::skew_high [expr {$window / 2}]
    set ::skew_low $low_slow
    set ::skew_low_fast $low_fast
    set moved [::skew_balance $root faster]
    lassign [::skew_offsets $root] low_slow high_slow low_fast high_fast
    set ::skew_high [expr {max($high_slow, $window / 2)}]
    set ::skew_low [expr {$::skew_high - $window}]
    set ::skew_high_fast $high_fast
    incr moved [::skew_balance $root slower]
    lassign [::skew_offsets $root] low_slow high_slow low_fast high_fast
    puts [format "eco: %d clock nodes resized for skew, clk sinks %+.3f to %+.3f ns at ss, %+.3f to %+.3f ns at ff" \
        $moved $low_slow $high_slow $low_fast $high_fast]
}
