# Clock tree listing by node and sink

# Read the session's settings
set root [file normalize [file dirname [info script]]/..]
set odb_file $::env(LIST_ODB)
set timing_corner $::env(LIST_CORNER)
set views $::env(LIST_VIEWS)
set out $::env(LIST_OUT)
set spef [expr {[info exists ::env(LIST_SPEF)] ? $::env(LIST_SPEF) : ""}]
set sdc [expr {[info exists ::env(LIST_SDC)] ? $::env(LIST_SDC) : "$root/constraints/func.sdc"}]
foreach path [list $odb_file $sdc $spef] {
    if {$path ne "" && ![file isfile $path]} {
        puts "clock_listing: FAIL, $path is missing"
        exit 1
    }
}
source $root/scripts/net_lengths.tcl

# Load the corner as the clock-tree check does
# The parasitics come from sign-off's SPEF when one is named, else from the
# global routes, else from the placement. The flow's wire figures name
# their corner, so an estimate needs it defined.
if {$spef eq ""} {
    define_corners $timing_corner
}
if {$timing_corner eq "slow"} {
    read_liberty $views/sky130_fd_sc_hd__ss_100C_1v60.lib
} else {
    read_liberty $views/sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
    set source wires
    puts "clock_listing: [file tail $odb_file] at $timing_corner, parasitics from $spef"
} else {

    # Take the flow's wire figures, then the clock nets' own
    # The placement estimate takes the clock wire figures of the trim after
    # the tree, the global routes the layer figures of the trim after
    # global routing, unless LIST_CLOCK_LAYER_RC is 0.
    set ::rc_corner $timing_corner
    source $root/scripts/corner_rc.tcl
    source $root/flow/layer_rc.tcl
    if {[grt::have_routes]} {
        set basis "global routes with the flow's layer figures"
        if {![info exists ::env(LIST_CLOCK_LAYER_RC)] || $::env(LIST_CLOCK_LAYER_RC)} {
            source $root/flow/clock_layer_rc.tcl
            ::clock_layer_rc
            set basis "global routes with the clock nets' layer figures"
        }
        estimate_parasitics -global_routing
        set source guides
    } else {
        source $root/flow/clock_rc.tcl
        estimate_parasitics -placement
        set basis "placement estimate with the clock wire figures"
        set source none
    }
    puts "clock_listing: [file tail $odb_file] at $timing_corner, $basis"
}
set_propagated_clock [all_clocks]

proc plain {name} {
    return [string map {\\ {}} $name]
}

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# List the macros and the core, for the regions
set file [open $out.macros.tsv w]
puts $file [join {name x_min y_min x_max y_max} \t]
set core [$block getCoreArea]
puts $file [join [list core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.1f [expr {$value / $scale}]}]] \t]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $file [join [list [plain [$inst getName]] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.1f [expr {$value / $scale}]}]] \t]
    }
}
close $file

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrivals {iterm} {
    set pin [sta_pin $iterm]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e3 || abs($early) > 1e3} {
        return [list "" ""]
    }
    return [list [format %.4f $late] [format %.4f $early]]
}

proc slew {iterm} {
    set value [get_property [sta_pin $iterm] slew_max]
    return [expr {$value eq "" ? "" : [format %.4f $value]}]
}

# Walk each tree down from its port
# A node is a buffer, delay cell or clock gate fed on its clock input.
# Any other load is a sink, and antenna diodes are marked as such.
set node_file [open $out.nodes.tsv w]
puts $node_file [join {node master parent clock in_late in_early out_late out_early slew loads x y net li1 met1 met2 met3 met4 met5 other} \t]
set sink_file [open $out.sinks.tsv w]
puts $sink_file [join {sink master kind driver clock late early slew x y} \t]
set layers {li1 met1 met2 met3 met4 met5 other}
foreach clock {clk axil_clk} {
    set nodes 0
    set sinks 0
    set pending [list [list [[$block findBTerm $clock] getNet] "port"]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net parent
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {__(clkbuf|buf|clkdlybuf4s|dlygate|dlymetal)} $master] && $pin eq "A"
                || [string match *sdlclkp* $master] && $pin eq "CLK"} {
                set output [$inst findITerm [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]]
                set child_net [$output getNet]
                set loads 0
                if {$child_net ne "NULL"} {
                    lappend pending [list $child_net [plain [$inst getName]]]
                    foreach load [$child_net getITerms] {
                        if {[$load isInputSignal]} {
                            incr loads
                        }
                    }
                }
                set lengths [expr {$child_net eq "NULL" ? [net_lengths $net none] : [net_lengths $child_net $source]}]
                lassign [$inst getLocation] x y
                puts $node_file [join [list [plain [$inst getName]] $master $parent $clock \
                    {*}[arrivals $iterm] {*}[arrivals $output] [slew $output] $loads \
                    [format %.1f [expr {$x / $scale}]] [format %.1f [expr {$y / $scale}]] \
                    [expr {$child_net eq "NULL" ? "-" : [plain [$child_net getName]]}] \
                    {*}[lmap layer $layers {format %.1f [dict get $lengths $layer]}]] \t]
                incr nodes
            } elseif {[string match *inv* $master]} {
                puts "clock_listing: FAIL, inverter $master in the $clock tree"
                exit 1
            } else {
                set kind [expr {[string match *diode* $master] ? "diode" : "sink"}]
                lassign [$iterm getAvgXY] found x y
                puts $sink_file [join [list [plain [$inst getName]]/$pin $master $kind $parent $clock \
                    {*}[arrivals $iterm] [slew $iterm] \
                    [format %.1f [expr {$x / $scale}]] [format %.1f [expr {$y / $scale}]]] \t]
                incr sinks
            }
        }
    }
    puts "clock_listing: $clock tree, $nodes nodes and $sinks loads"
}
close $node_file
close $sink_file

# Reproduce the clock-tree check's figures
# The same registers and SRAM clock pins, on the same midpoint basis
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "name == clk0 || name == clk1"]
foreach clock {clk axil_clk} {
    set pins [all_registers -clock $clock -clock_pins -rise_clock $clock]
    if {$clock eq "clk"} {
        set pins [concat $pins $macro_pins]
    }
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        set low [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
    }
    puts [format "clock_listing: %s at %s, %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
        $clock $timing_corner [llength $pins] $low $high [expr {$high - $low}]]
}
puts "clock_listing: written $out.nodes.tsv and $out.sinks.tsv"
