# Setup and hold of one database in one mode at one corner
#
# For the listings after the tree and after global routing, where no
# extraction exists: the placement estimate after the tree (with the
# tree's clock wire figures when TIMING_CLOCK_RC names them), the global
# routes after global routing, or a SPEF when TIMING_SPEF names one. The
# mode's constraints place the port delays against the clock's mean
# arrival when they are read, so the parasitics come first and are
# estimated again after the constraints, as sign-off reads them.

proc fail {text} {
    puts "stage_timing: FAIL $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

set root [file normalize [file dirname [info script]]/..]
set odb_file [file normalize $::env(TIMING_ODB)]
set corner $::env(TIMING_CORNER)
set ::timing_corner $corner
set mode $::env(TIMING_MODE)
set views $::env(TIMING_VIEWS)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set libraries [dict create \
    slow $views/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $views/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $libraries $corner]} {
    fail "unknown corner $corner"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
set spef_file ""
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    set spef_file [file normalize $::env(TIMING_SPEF)]
    need_file $spef_file
}
foreach path [list [dict get $libraries $corner] $views/${sram}_TT_1p8V_25C.lib $odb_file \
        $root/constraints/$mode.sdc $root/flow/layer_rc.tcl] {
    need_file $path
}

define_corners $corner
read_liberty [dict get $libraries $corner]
read_liberty $views/${sram}_TT_1p8V_25C.lib
read_db $odb_file
set block [ord::get_db_block]

set ::rc_corner $corner
source [file join [file dirname [info script]] corner_rc.tcl]
source $root/flow/layer_rc.tcl
if {[info exists ::env(TIMING_CLOCK_RC)] && $::env(TIMING_CLOCK_RC) ne ""} {
    need_file $::env(TIMING_CLOCK_RC)
    source $::env(TIMING_CLOCK_RC)
}

set has_guides 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set has_guides 1
        break
    }
}
proc parasitics {} {
    global spef_file has_guides odb_file
    if {$spef_file ne ""} {
        read_spef $spef_file
        return "SPEF [file tail $spef_file]"
    } elseif {$has_guides} {
        if {![grt::have_routes]} {
            set guide_file [file dirname $odb_file]/route.guide
            need_file $guide_file
            read_guides $guide_file
        }
        estimate_parasitics -global_routing
        return "global routes"
    }
    estimate_parasitics -placement
    return "placement estimate"
}
parasitics
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set basis [parasitics]

set label [expr {[info exists ::env(TIMING_LABEL)] ? $::env(TIMING_LABEL) : [file tail $odb_file]}]
# The mode's constraints set a variable corner of their own
set corner $::timing_corner
set scene [sta::find_scene $corner]
if {$scene eq "" || $scene eq "NULL"} {
    fail "no scene $corner"
}
set figures {}
foreach {check min_max} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    lappend figures [format "%s WNS %+.3f ns TNS %.2f ns" $check $worst $total]
}
puts "stage_timing: $label, $mode at $corner on the $basis: [join $figures {, }]"
exit 0
