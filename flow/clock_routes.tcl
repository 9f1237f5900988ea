# Global routes of the clock nets above the leaf drivers
#
# Sourced by the hook after global routing, which lists the detoured nets
# on the full route and after the trim. The router holds these nets to the
# clock layers (met3 and met4) only where those have room, and on the full
# route of the mended RTL's first tree one of them ran round bank 1 on met1
# and met2 (design review, row R97).

# The nets whose loads are all clock or delay buffers
proc ::upper_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set loads 0
        set upper 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            if {![regexp {__(clkbuf|clkdlybuf4s)} [[[$iterm getInst] getMaster] getName]]} {
                set upper 0
                break
            }
        }
        if {$upper && $loads > 0} {
            lappend nets $net
        }
    }
    return $nets
}

# List the upper clock nets that the global route detours
# A net is detoured where its route is longer than 1.5 times its pins'
# half perimeter plus 50 um, or runs more than 100 um on met1 and met2.
# The route's lengths come from the router, by the technology's layers.
proc ::report_clock_routes {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
    set count 0
    set detoured 0
    set low_total 0.0
    foreach net [::upper_clock_nets] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set lengths [grt::route_layer_lengths $net]
        if {[llength $lengths] != [llength $layers]} {
            error "$::trim_label: the router gave [llength $lengths] layer lengths for [$net getName], the technology has [llength $layers] layers"
        }
        set routed 0.0
        set low 0.0
        foreach length $lengths name $layers {
            set um [expr {$length / double($dbu)}]
            set routed [expr {$routed + $um}]
            if {$name in {met1 met2}} {
                set low [expr {$low + $um}]
            }
        }
        incr count
        set low_total [expr {$low_total + $low}]
        if {$routed > 1.5 * $span + 50.0 || $low > 100.0} {
            incr detoured
            puts [format "%s: %s detoured %s, %d pins %.0f um apart, routed %.0f um, %.0f um on met1 and met2" \
                $::trim_label $label [$net getName] [llength $xs] $span $routed $low]
        }
    }
    puts [format "%s: %s %d of %d upper clock nets detoured, %.0f um of them on met1 and met2 in all" \
        $::trim_label $label $detoured $count $low_total]
}
