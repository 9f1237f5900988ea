# After the clock tree

source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] repair_cells.tcl]

# Read the tree
# Each tree node is a clock buffer, delay buffer or clock gate. Its loads
# are further nodes and sinks (register and macro clock pins). Arrivals are
# late ones at the slow corner, where the targets bind.
proc ::tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc ::tree_input {inst} {
    set master [[$inst getMaster] getName]
    return [$inst findITerm [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]]
}

proc ::is_tree_node {inst} {
    return [regexp {__(clkbuf|clkdlybuf4s|sdlclkp)} [[$inst getMaster] getName]]
}

proc ::pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e3} {
        return ""
    }
    return $arrival
}

proc ::tree_driver {inst} {
    foreach iterm [[[::tree_input $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc ::tree_root {inst} {
    while {$inst ne "" && ![string match *_root_buffer [$inst getName]]} {
        set inst [::tree_driver $inst]
    }
    return $inst
}

# Collect the latest sink arrival below every node
proc ::latest_below {inst} {
    upvar #0 ::tree_latest latest ::tree_children children ::tree_sinks direct
    set output [::tree_output $inst]
    set worst -1e9
    set below {}
    set sinks {}
    set loads [expr {$output eq "" ? {} : [[$output getNet] getITerms]}]
    foreach iterm $loads {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[::is_tree_node $load] && $iterm eq [::tree_input $load]} {
            lappend below $load
            set worst [expr {max($worst, [::latest_below $load])}]
        } else {
            set arrival [::pin_arrival $iterm]
            if {$arrival ne ""} {
                set worst [expr {max($worst, $arrival)}]
                lappend sinks [list $iterm $arrival]
            }
        }
    }
    set children($inst) $below
    set direct($inst) $sinks
    set latest($inst) $worst
    return $worst
}

# Size a chain's last cell for its load
# On route-10's trial trim, chains that ended in a clkbuf_1 ahead of a
# clkbuf_16 ran well over their figure in delay and slew. A chain that
# drives a strong buffer, a gate or several registers therefore ends in a
# clkbuf_4 or clkbuf_8, counted at its own delay.
proc ::chain_driver {loads} {
    if {[llength $loads] > 4} {
        return sky130_fd_sc_hd__clkbuf_8
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] > 1 || [regexp {clkbuf_(8|16)|sdlclkp} [$master getName]]} {
        return sky130_fd_sc_hd__clkbuf_4
    }
    return ""
}

proc ::cell_delay {name} {
    return [dict get [dict merge $::delay_cells $::chain_drivers] $name]
}

# Charge a chain's first cell for the slew it takes
# Under the upper levels the slew reaches 0.45 ns at ss, and a first cell
# ran about 0.4 times its input slew over its figure there (a clkbuf_4
# 0.41 ns against 0.23).
proc ::slew_extra {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" ? 0.0 : 0.4 * max(0.0, $slew - 0.1)}]
}

# Choose delay buffers for a delay
proc ::delay_chain {need loads {limit ""} {extra 0.0}} {
    set chain {}
    if {$limit eq ""} {
        set limit $::pad_limit
    }
    set need [expr {min($need, $limit) - $extra}]
    set driver [::chain_driver $loads]
    set tail {}
    if {$driver ne ""} {
        set delay [::cell_delay $driver]
        if {$need < 0.6 * $delay} {
            return {}
        }
        set tail [list $driver]
        set need [expr {$need - $delay}]
    }
    while {$need >= 0.10} {
        set pick ""
        foreach {name delay} $::delay_cells {
            if {$delay <= $need} {
                set pick $name
                break
            }
        }
        if {$pick eq ""} {
            break
        }
        lappend chain $pick
        set need [expr {$need - [dict get $::delay_cells $pick]}]
    }
    return [concat $chain $tail]
}

# Drive some loads of a net through a chain of delay buffers
proc ::insert_delay {upstream loads chain x y} {
    set block [ord::get_db_block]
    foreach name $chain {
        incr ::delay_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] "clock_delay_$::delay_count"]
        set net [odb::dbNet_create $block "clock_delay_net_$::delay_count"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set upstream $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $upstream
    }
}

# Pad each node whose subtree is early
# Dummy loads of the tree builder have no sinks and are left alone. The
# walk goes down from the root and delays a node by what its subtree lacks
# against the target, less what its ancestors already got, so that the
# delay sits as high in the tree as it can. Sinks on the node's own net
# that are still early get a delay of their own, aimed 0.2 ns short, since
# a chain that drives a single register runs up to a third over its figure.
proc ::pad_subtree {inst target added} {
    upvar #0 ::tree_latest latest ::tree_children children ::tree_sinks direct
    if {$latest($inst) < -1e8} {
        return
    }
    set limit [expr {[regexp {_root_buffer$|_top$} [$inst getName]] ? 1e9 : $::pad_limit}]
    set input [::tree_input $inst]
    set extra [::slew_extra $input]
    set chain [::delay_chain [expr {$target - $latest($inst) - $added}] [list $input] $limit $extra]
    if {[llength $chain]} {
        set added [expr {$added + $extra}]
        lassign [$inst getLocation] x y
        ::insert_delay [$input getNet] [list $input] $chain $x $y
        foreach name $chain {
            set added [expr {$added + [::cell_delay $name]}]
        }
    }
    set early {}
    set need 1e9
    foreach sink $direct($inst) {
        lassign $sink iterm arrival
        set lack [expr {$target - $arrival - $added}]
        if {$lack >= 0.10} {
            lappend early $iterm
            set need [expr {min($need, $lack)}]
        }
    }
    if {[llength $early]} {
        set chain [::delay_chain [expr {$need - 0.2}] $early "" [::slew_extra [lindex $early 0]]]
        lassign [[lindex $early 0] getAvgXY] found x y
        ::insert_delay [[::tree_output $inst] getNet] $early $chain $x $y
    }
    foreach child $children($inst) {
        ::pad_subtree $child $target $added
    }
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::delay_count 0

# Trim at most 0.6 ns on any branch below a region's top
# The tree is balanced by its construction, so a branch that lacks more
# than that has a cause that padding would only hide. The smaller axil_clk
# tree takes its offset to clk in one chain at its root, and the earlier
# region of each clock in one chain at its top.
set ::pad_limit 0.6

# Delays at ss as measured on the first trees, taken a tenth above the mean
# so that a pass rarely overshoots and the next one adds what is missing.
# A clkbuf_16 with a light load is the smallest step.
set ::delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
    sky130_fd_sc_hd__clkbuf_2 0.31
    sky130_fd_sc_hd__clkbuf_1 0.25
    sky130_fd_sc_hd__clkbuf_16 0.20
}
set ::chain_drivers {
    sky130_fd_sc_hd__clkbuf_4 0.23
    sky130_fd_sc_hd__clkbuf_8 0.28
}

# Balance both trees to a common target
# The target is the arrival that all but the latest 0.5% of the registers
# reach, so that a few late leaves do not pad every other branch.
set roots [list [$block findInst clk_root_buffer] [$block findInst axil_clk_root_buffer]]
estimate_parasitics -placement

# Report the register arrivals of each clock
proc ::arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e3} {
            lappend times $arrival
        }
    }
    return [lsort -real $times]
}

proc ::report_arrivals {label} {
    foreach clock {clk axil_clk} {
        set times [::arrivals $clock]
        set count [llength $times]
        puts [format "post_cts: %s %s %d sinks, arrival %.3f / %.3f / %.3f / %.3f ns (min, 5%%, median, max)" \
            $label $clock $count [lindex $times 0] [lindex $times [expr {$count / 20}]] \
            [lindex $times [expr {$count / 2}]] [lindex $times end]]
    }
}

::report_arrivals "built"

# Collect the sink arrivals below a node
proc ::arrivals_below {inst} {
    upvar #0 ::tree_children children ::tree_sinks direct
    set times {}
    foreach sink $direct($inst) {
        lappend times [lindex $sink 1]
    }
    foreach child $children($inst) {
        lappend times {*}[::arrivals_below $child]
    }
    return [lsort -real $times]
}

proc ::percentile {times share} {
    return [lindex $times [expr {int($share * ([llength $times] - 1))}]]
}

# Offset the regions and the smaller clock at their tops
# Each region's top takes one chain that brings the 99.5th percentile of
# its sinks to that of the latest region. Both clocks share the target,
# since transfers between them are timed in one clk period. The banks'
# port 0 branch counts as a region.
foreach root $roots {
    ::latest_below $root
}
set tops {}
foreach name {clk_band_top clk_arm_top clk_crown_top clk_bank_top axil_clk_band_top axil_clk_arm_top axil_clk_crown_top} {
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
