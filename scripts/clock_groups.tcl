# Clock tree by node and sink group
#
# Writes two tables for one database at one corner: every clock tree node
# (clock buffer, delay buffer or clock gate) with its input and output
# arrival, delay, output slew, load count and its output net's length on
# each layer, and every clock sink with its arrival, leaf driver and region.
# Arrivals are the midpoint of early and late, the basis of the clock-tree
# check, so the 5% derates stay out. scripts/clock_groups.py compares the
# tables of several stages.
#
# Parasitics: the SPEF when one is given, else the global routes when the
# database has them, else the placement estimate, each with the flow's own
# wire figures. One corner is loaded a session, since a generated clock's
# latency mixes corners when several are loaded.

proc fail {text} {
    puts "clock_groups: FAIL $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

source [file join [file dirname [info script]] net_lengths.tcl]
source [file join [file dirname [info script]] stage_session.tcl]
source [file join [file dirname [info script]] port_cells.tcl]

set root [file normalize [file dirname [info script]]/..]
set odb_file [file normalize $::env(GROUP_ODB)]
set out [file normalize $::env(GROUP_OUT)]
set corner $::env(GROUP_CORNER)
set ::group_corner $corner
set spef_file ""
if {[info exists ::env(GROUP_SPEF)] && $::env(GROUP_SPEF) ne ""} {
    set spef_file [file normalize $::env(GROUP_SPEF)]
}
set views $::env(GROUP_VIEWS)
foreach path [list $root/constraints/func.sdc $root/flow/layer_rc.tcl] {
    need_file $path
}
if {$spef_file ne ""} {
    need_file $spef_file
}
file mkdir [file dirname $out]
::load_corner $views $corner $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# The flow's wire figures, for the loaded corner
::flow_figures $root $::group_corner
# The tree's own clock wire figures, when the database was trimmed with them
if {[info exists ::env(GROUP_CLOCK_RC)] && $::env(GROUP_CLOCK_RC) ne ""} {
    need_file $::env(GROUP_CLOCK_RC)
    source $::env(GROUP_CLOCK_RC)
}
# The clock nets' own layer figures, which the trim after global routing uses
if {[info exists ::env(GROUP_CLOCK_LAYER_RC)] && $::env(GROUP_CLOCK_LAYER_RC) ne ""} {
    need_file $::env(GROUP_CLOCK_LAYER_RC)
    source $::env(GROUP_CLOCK_LAYER_RC)
    ::clock_layer_rc
}

lassign [::stage_parasitics $odb_file $spef_file] source basis
puts "clock_groups: [file tail $odb_file] at $::group_corner, parasitics from the $basis"

proc mid {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e3 || abs($early) > 1e3} {
        return ""
    }
    return [format %.4f [expr {($late + $early) / 2.0}]]
}

proc slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set value [get_property $pin slew_max]
    return [expr {$value eq "" ? "" : [format %.4f $value]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    set master [[$inst getMaster] getName]
    return [$inst findITerm [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Tree nodes: clock cells whose output drives a clock net
set nodes {}
foreach inst [$block getInsts] {
    if {![regexp {__(clkbuf|clkdlybuf4s|sdlclkp|buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
    }
    # A gate's own net is a clock net only once the router has marked it
    set output [output_of $inst]
    if {$output eq "" || ([[$output getNet] getSigType] ne "CLOCK" && ![string match *sdlclkp* [[$inst getMaster] getName]])} {
        continue
    }
    lappend nodes $inst
}
set scale [$block getDbUnitsPerMicron]
set file [open $out.nodes.tsv w]
puts $file [join {node master driver input output delay slew loads met1 met2 met3 met4 other span x y net} \t]
foreach inst $nodes {
    set input [input_of $inst]
    set output [output_of $inst]
    set net [$output getNet]
    set driver [driver_of [$input getNet]]
    set in [mid $input]
    set outp [mid $output]
    set delay [expr {$in ne "" && $outp ne "" ? [format %.4f [expr {$outp - $in}]] : ""}]
    set lengths [net_lengths $net $source]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [format %.1f [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($scale)}]]
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] \
        [expr {$driver eq "" ? "-" : [$driver getName]}] $in $outp $delay [slew $output] \
        [expr {[llength [$net getITerms]] - 1}] \
        {*}[lmap layer {met1 met2 met3 met4 other} {format %.1f [dict get $lengths $layer]}] $span \
        {*}[lmap value [$inst getLocation] {format %.1f [expr {$value / double($scale)}]}] [$net getName]] \t]
}
close $file

# Port registers, as the clock-tree check finds them
set port_cells [::port_cells]

# Sinks
set file [open $out.sinks.tsv w]
puts $file [join {sink clock arrival slew driver port x y} \t]
set count 0
foreach clock {clk axil_clk} {
    set pins [all_registers -clock $clock -clock_pins -rise_clock $clock]
    if {$clock eq "clk"} {
        set pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "name == clk0 || name == clk1"]]
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} {
            fail "no database pin for $name"
        }
        set driver [driver_of [$iterm getNet]]
        lassign [$iterm getAvgXY] found x y
        puts $file [join [list $name $clock [mid $iterm] [slew $iterm] \
            [expr {$driver eq "" ? "-" : [$driver getName]}] [dict exists $port_cells $cell] \
            [format %.1f [expr {$x / double($scale)}]] [format %.1f [expr {$y / double($scale)}]]] \t]
        incr count
    }
}
close $file
puts "clock_groups: [llength $nodes] tree nodes and $count sinks written to $out.*.tsv"
exit 0
