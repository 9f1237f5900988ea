# After the clock tree

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] repair_cells.tcl]
source [file join [file dirname [info script]] clock_rc.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
set ::trim_label post_cts
set ::delay_prefix clock_delay

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::delay_count 0

# Balance both trees to a common target
# The target is the arrival that all but the latest 0.5% of the registers
# reach, so that a few late leaves do not pad every other branch.
set roots [list [$block findInst clk_root_buffer] [$block findInst axil_clk_root_buffer]]
estimate_parasitics -placement

::report_arrivals "built"

# Offset the regions and the smaller clock at their tops
# Each region's top takes one chain that brings the 99.5th percentile of
# its sinks to that of the latest region. Both clocks share the target,
# since transfers between them are timed in one clk period. The banks'
# port 0 branch counts as a region.
foreach root $roots {
    ::latest_below $root
}
set tops {}
set top_names {}
foreach inst [$block getInsts] {
    if {[regexp {^(clk|axil_clk)_(band|arm[0-9]+|crown|bank[0-9]+)_top$} [$inst getName]]} {
        lappend top_names [$inst getName]
    }
}
if {[llength $top_names] < 4} {
    error "post_cts: found only [llength $top_names] region tops: $top_names"
}
foreach name [lsort $top_names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set times [::arrivals_below $inst]
        dict set tops $inst [::percentile $times 0.995]
        puts [format "post_cts: %s %d sinks, arrival %.3f / %.3f / %.3f ns (min, 99.5%%, max)" \
            $name [llength $times] [lindex $times 0] [dict get $tops $inst] [lindex $times end]]
    }
}
set target [tcl::mathfunc::max {*}[dict values $tops]]
dict for {inst late} $tops {
    set input [::tree_input $inst]
    set chain [::delay_chain [expr {$target - $late}] [list $input] 1e9 [::slew_extra $input]]
    if {[llength $chain]} {
        lassign [$inst getLocation] x y
        ::insert_delay [$input getNet] [list $input] $chain $x $y
    }
    puts [format "post_cts: %s offset by %d delay buffers" [$inst getName] [llength $chain]]
}
estimate_parasitics -placement
set times [lsort -real [concat [::arrivals clk] [::arrivals axil_clk]]]
set target [::percentile $times 0.995]

# Trim the branches by their drive
# Each level-one buffer takes the weakest size that keeps its latest sink
# 0.05 ns before the target, since the weaker drive also slows the slew
# below it, and then each leaf buffer the weakest that keeps it 0.02 ns
# before. The smallest pad adds about 0.2 ns, so what sizing leaves short
# of that stays short. Sizing adds no cell, so delay buffers are left for
# what it cannot reach. A driver whose latest sink is after the target is
# sized up instead. A size must also keep its
# output within 0.18 ns at ss on the estimate. The slow tables run 1.6
# times the typical ones for these loads, so 0.22 ns would be the 150 ps
# bar at typical, but the routed wire added about a tenth: on route-9 all
# 19 clock pins over the bar at tt (151 to 166 ps) hung on drivers that
# the trim had taken to sdlclkp_1, clkbuf_1 or clkbuf_2 with 3 to 6 loads.
set ::trim_slew 0.18
set ::clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

proc ::output_arrival {inst} {
    set output [::tree_output $inst]
    return [::pin_arrival $output]
}

# Keep the gates at their size
# A gate with its group is the slowest leaf driver already, and on route-10
# the trim had taken 81 of the late gates down to sdlclkp_2. The leaf
# buffers and the level-one buffers over them are trimmed to meet the gates
# instead.
proc ::trim_by_size {inst target margin} {
    set master [[$inst getMaster] getName]
    set sizes $::clock_buffers
    set current [lsearch $sizes $master]
    if {$current < 0} {
        return 0
    }
    set after [expr {$::tree_latest($inst) - [::output_arrival $inst]}]

    # Size up a driver whose latest sink is after the target
    if {[::output_arrival $inst] + $after > $target} {
        foreach size [lrange $sizes [expr {$current + 1}] end] {
            $inst swapMaster [[ord::get_db] findMaster $size]
            if {[::output_arrival $inst] + $after <= $target} {
                break
            }
        }
        return [expr {[[$inst getMaster] getName] ne $master}]
    }
    foreach size [lrange $sizes 0 [expr {$current - 1}]] {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set output [::tree_output $inst]
        set slew [get_property [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"] slew_max]
        if {[::output_arrival $inst] + $after <= $target - $margin && $slew <= $::trim_slew} {
            return 1
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    return 0
}

proc ::leaf_driver {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *sdlclkp* $master] || [string match *_leaf_* [$inst getName]]}]
}

foreach {pass margin} {level_one 0.05 leaf 0.02} {
    foreach root $roots {
        ::latest_below $root
    }
    set resized 0
    foreach inst [$block getInsts] {
        if {![::is_tree_node $inst] || ![info exists ::tree_latest($inst)] || $::tree_latest($inst) < -1e8} {
            continue
        }
        set level_one [expr {[llength $::tree_children($inst)] > 0 && [::leaf_driver [lindex $::tree_children($inst) 0]]}]
        if {($pass eq "leaf" && [::leaf_driver $inst]) || ($pass eq "level_one" && $level_one)} {
            incr resized [::trim_by_size $inst $target $margin]
        }
    }
    estimate_parasitics -placement
    puts [format "post_cts: %d %s drivers resized towards %.3f ns" $resized $pass $target]
}

# Pad what sizing left early, in two passes
# The delay figures lie a tenth above the mean, so that the first pass
# rarely overshoots, and the second adds what the first left short.
foreach pass {1 2} {
    foreach root $roots {
        ::latest_below $root
    }
    set before $::delay_count
    foreach root $roots {
        ::pad_subtree $root $target 0.0
    }
    puts [format "post_cts: pass %d padded to %.3f ns with %d delay buffers" $pass $target [expr {$::delay_count - $before}]]
    detailed_placement
    estimate_parasitics -placement
}
::report_arrivals "trimmed"

# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival at the registers, as
# sign-off counts them. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
# Setup is repaired to 0.3 ns, since on release 1.1 the classes that lost
# slack after global routing lost 0.13 to 0.82 ns of it by sign-off. The
# repair after global routing keeps the flow's margin of zero, where a
# margin would cost tens of minutes of rerouting.
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
