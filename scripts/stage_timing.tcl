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

source [file join [file dirname [info script]] stage_session.tcl]

set root [file normalize [file dirname [info script]]/..]
set odb_file [file normalize $::env(TIMING_ODB)]
set corner $::env(TIMING_CORNER)
set ::timing_corner $corner
set mode $::env(TIMING_MODE)
set views $::env(TIMING_VIEWS)
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
set spef_file ""
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    set spef_file [file normalize $::env(TIMING_SPEF)]
    need_file $spef_file
}
foreach path [list $root/constraints/$mode.sdc $root/flow/layer_rc.tcl] {
    need_file $path
}
::load_corner $views $corner $odb_file
set block [ord::get_db_block]

::flow_figures $root $::timing_corner
if {[info exists ::env(TIMING_CLOCK_RC)] && $::env(TIMING_CLOCK_RC) ne ""} {
    need_file $::env(TIMING_CLOCK_RC)
    source $::env(TIMING_CLOCK_RC)
}

proc parasitics {} {
    global odb_file spef_file
    return [lindex [::stage_parasitics $odb_file $spef_file] 1]
}
parasitics
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set basis [parasitics]

set label [expr {[info exists ::env(TIMING_LABEL)] ? $::env(TIMING_LABEL) : [file tail $odb_file]}]
# The flow's wire figures loop over a variable corner of their own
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
