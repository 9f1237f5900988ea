# Clock tree trim: reading the tree and padding its early branches
#
# Sourced by the hooks after the tree and after global routing. Each sets
# ::trim_label for its messages and ::delay_prefix for the names of the
# delay buffers that it adds, and estimates the parasitics itself.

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
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] "${::delay_prefix}_$::delay_count"]
        set net [odb::dbNet_create $block "${::delay_prefix}_net_$::delay_count"]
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
        puts [format "%s: %s %s %d sinks, arrival %.3f / %.3f / %.3f / %.3f ns (min, 5%%, median, max)" \
            $::trim_label $label $clock $count [lindex $times 0] [lindex $times [expr {$count / 20}]] \
            [lindex $times [expr {$count / 2}]] [lindex $times end]]
    }
}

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
