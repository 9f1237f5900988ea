# Setup endpoint classes

proc fail {text} {
    puts "endpoint_classes: FAIL $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

source [file join [file dirname [info script]] timing_report.tcl]

# Collect the inputs
set odb_file [file normalize $::env(CLASS_ODB)]
set out_file [file normalize $::env(CLASS_OUT)]
set spef_file [setting CLASS_SPEF ""]
set endpoint_file [setting CLASS_ENDPOINTS ""]
set margin [setting CLASS_MARGIN 1.0]
set root [file normalize [file dirname [info script]]/..]
set views [setting CLASS_VIEWS [file normalize [file dirname $odb_file]/../../../../views]]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set slow_libraries [list $views/sky130_fd_sc_hd__ss_100C_1v60.lib $views/${sram}_TT_1p8V_25C.lib]
set fast_libraries [list $views/sky130_fd_sc_hd__ff_n40C_1v95.lib $views/${sram}_TT_1p8V_25C.lib]
foreach path [concat $slow_libraries $fast_libraries [list $odb_file $root/constraints/func.sdc $root/flow/layer_rc.tcl]] {
    need_file $path
}
foreach path [list $spef_file $endpoint_file] {
    if {$path ne ""} {
        need_file $path
    }
}
file mkdir [file dirname $out_file]

# Load the database
# The fast corner is defined only because the layer parasitics name it.
define_corners slow fast
foreach library $slow_libraries {
    read_liberty -corner slow $library
}
foreach library $fast_libraries {
    read_liberty -corner fast $library
}
read_db $odb_file
set block [ord::get_db_block]
puts "endpoint_classes: read [file tail $odb_file], [llength [$block getInsts]] instances"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
source $root/flow/layer_rc.tcl

# Choose the parasitics
if {$spef_file ne ""} {
    read_spef -corner slow $spef_file
    set parasitics "SPEF [file tail $spef_file]"
} else {
    set has_guides 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set has_guides 1
            break
        }
    }
    if {$has_guides} {
        estimate_parasitics -global_routing
        set parasitics "global-route estimate"
    } elseif {[info exists ::env(CLASS_PLACEMENT)] && $::env(CLASS_PLACEMENT) eq "1"} {
        # A database after the tree is read on the placement estimate, with
        # the clock wire figures that its trim used, when one is named
        if {[info exists ::env(CLASS_CLOCK_RC)] && $::env(CLASS_CLOCK_RC) ne ""} {
            need_file $::env(CLASS_CLOCK_RC)
            source $::env(CLASS_CLOCK_RC)
        }
        estimate_parasitics -placement
        set parasitics "placement estimate"
    } else {
        fail "[file tail $odb_file] holds no global routes and no SPEF is given"
    }
}
puts "endpoint_classes: parasitics from the $parasitics"

# Update timing before any report is redirected
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "endpoint_classes: worst setup slack %.3f ns at ss" $worst]

# Find the SRAM instances
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [string map {\\ {}} [$inst getName]]
    }
}
if {![llength $macros]} {
    fail "no SRAM instances in [file tail $odb_file]"
}

# Time every endpoint within the margin
set json [file rootname $out_file].json
sta::redirect_file_begin $json
report_checks -path_delay max -scenes slow -format json -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin
sta::redirect_file_end
set checks [read_checks $json]
puts "endpoint_classes: [llength $checks] endpoints within $margin ns"

# Time the endpoints of another listing as well
# Both listings then hold the same endpoints, whichever side of the margin
# they fall on here.
if {$endpoint_file ne ""} {
    set listed [dict create]
    foreach check $checks {
        dict set listed [dict get $check endpoint] 1
    }
    set channel [open $endpoint_file]
    gets $channel header
    if {![string match "endpoint,startpoint,slack,*" $header]} {
        fail "$endpoint_file: not an endpoint listing"
    }
    set pins {}
    set ports {}
    while {[gets $channel line] >= 0} {
        set name [lindex [split $line ,] 0]
        if {[dict exists $listed $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend pins $pin
            continue
        }
        set port [sta::find_port $name]
        if {$port eq "NULL" || $port eq ""} {
            fail "$endpoint_file: endpoint $name is not in [file tail $odb_file]"
        }
        lappend ports $port
    }
    close $channel
    if {[llength $pins] + [llength $ports]} {
        set json_more [file rootname $out_file]_more.json
        sta::redirect_file_begin $json_more
        report_checks -path_delay max -scenes slow -format json -group_path_count 1000000 \
            -endpoint_path_count 1 -to [concat $pins $ports]
        sta::redirect_file_end
        set more [read_checks $json_more]
        puts "endpoint_classes: [llength $more] more endpoints from [file tail $endpoint_file]"
        set checks [concat $checks $more]
    }
}

# Name the unit of a register or pin
# The unit is the top-level instance, with a generate block below it kept
# apart (u_addr.g_lane), and array indices dropped.
proc unit_of {pin_name instance} {
    if {$instance eq ""} {
        return port
    }
    if {$instance in $::macros} {
        return SRAM
    }
    set parts [split [regsub -all {\[\d+\]} $instance {}] .]
    if {[llength $parts] == 1} {
        return top
    }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match g_* [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    return $unit
}

proc is_repeater {instance master} {
    return [expr {[regexp {__(buf|clkbuf|inv|clkinv|bufbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_} $master]
        || [regexp {^(place|rebuffer|split|wire|fanout)\d+$} $instance]}]
}

# Add up one path by kind of stage
# Each driver pin carries its cell delay (from the pin before it) and the
# wire delay to the next pin of the path.
proc path_figures {check} {
    set clock_path {}
    if {[dict exists $check source_clock_path]} {
        set clock_path [dict get $check source_clock_path]
    }
    set elements [dict get $check source_path]
    set start [lindex $elements 0]
    if {[llength $clock_path]} {
        set launch [expr {[dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]}]
        set launch_at [dict get [lindex $clock_path end] arrival]
    } else {
        set launch 0.0
        set launch_at [dict get $start arrival]
    }
    set capture 0.0
    if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]]} {
        set capture_path [dict get $check target_clock_path]
        set capture [expr {[dict get [lindex $capture_path end] arrival] - [dict get [lindex $capture_path 0] arrival]}]
    }
    set figures [dict create launch $launch capture $capture crpr [dict get $check crpr] clock_to_q 0.0 logic_count 0 logic 0.0 \
        repeater_count 0 repeaters 0.0 wires 0.0 manhattan 0.0 nets {}]
    set previous $launch_at
    set count [llength $elements]
    set drivers 0
    for {set index 0} {$index < $count} {incr index} {
        set element [lindex $elements $index]
        if {![dict exists $element capacitance]} {
            set previous [dict get $element arrival]
            continue
        }
        set cell_delay [expr {[dict get $element arrival] - $previous}]
        set previous [dict get $element arrival]
        set load [lindex $elements [expr {$index + 1}]]
        if {$load ne ""} {
            dict set figures wires [expr {[dict get $figures wires] + [dict get $load arrival] - [dict get $element arrival]}]
            set distance [expr {1e6 * (abs([dict get $load x] - [dict get $element x]) + abs([dict get $load y] - [dict get $element y]))}]
            dict set figures manhattan [expr {[dict get $figures manhattan] + $distance}]
        }
        if {[dict exists $element net] && [dict get $element net] ne ""} {
            dict lappend figures nets [dict get $element net]
        }
        if {$drivers == 0} {
            dict set figures clock_to_q $cell_delay
        } elseif {[is_repeater [dict get $element instance] [dict get $element cell]]} {
            dict incr figures repeater_count
            dict set figures repeaters [expr {[dict get $figures repeaters] + $cell_delay}]
        } else {
            dict incr figures logic_count
            dict set figures logic [expr {[dict get $figures logic] + $cell_delay}]
        }
        incr drivers
    }
    set end [lindex $elements end]
    dict set figures data [expr {[dict get $end arrival] - $launch_at}]
    dict set figures span [expr {1e6 * (abs([dict get $end x] - [dict get $start x]) + abs([dict get $end y] - [dict get $start y]))}]
    return $figures
}

# Choose the dominant kind of stage
# The tests run in this order and the first that holds names the path.
set clock_share [setting CLASS_CLOCK_SHARE 0.10]
set repeater_share [setting CLASS_REPEATER_SHARE 0.30]
set wire_share [setting CLASS_WIRE_SHARE 0.10]
set distance_limit [setting CLASS_DISTANCE 1500]
proc stage_kind {launch_unit figures} {
    set data [expr {max([dict get $figures data], 1e-12)}]
    if {$launch_unit eq "SRAM"} {
        return sram
    }
    if {[dict get $figures launch] - [dict get $figures capture] - [dict get $figures crpr] >= $::clock_share * $data} {
        return clock
    }
    if {[dict get $figures repeaters] >= $::repeater_share * $data} {
        return repeaters
    }
    if {[dict get $figures wires] >= $::wire_share * $data || [dict get $figures manhattan] >= $::distance_limit} {
        return distance
    }
    return logic
}

# Write one row per endpoint
set fields {endpoint startpoint slack launch_unit capture_unit kind data launch capture crpr clock_to_q
    logic_count logic repeater_count repeaters wires manhattan span nets}
set channel [open $out_file w]
puts $channel [join $fields ,]
set counts [dict create]
foreach check $checks {
    set elements [dict get $check source_path]
    set launch_unit [unit_of [dict get $check startpoint] [dict get [lindex $elements 0] instance]]
    set capture_unit [unit_of [dict get $check endpoint] [dict get [lindex $elements end] instance]]
    set figures [path_figures $check]
    set kind [stage_kind $launch_unit $figures]
    dict incr counts $kind
    set row [list [dict get $check endpoint] [dict get $check startpoint] \
        [format %.3f [expr {[dict get $check slack] * 1e9}]] $launch_unit $capture_unit $kind]
    foreach key {data launch capture crpr clock_to_q} {
        lappend row [format %.3f [expr {[dict get $figures $key] * 1e9}]]
    }
    lappend row [dict get $figures logic_count] [format %.3f [expr {[dict get $figures logic] * 1e9}]]
    lappend row [dict get $figures repeater_count] [format %.3f [expr {[dict get $figures repeaters] * 1e9}]]
    lappend row [format %.3f [expr {[dict get $figures wires] * 1e9}]]
    lappend row [format %.0f [dict get $figures manhattan]] [format %.0f [dict get $figures span]]
    lappend row [join [dict get $figures nets] " "]
    foreach field $row {
        if {[string first , $field] >= 0} {
            fail "field '$field' holds a comma"
        }
    }
    puts $channel [join $row ,]
}
close $channel
puts "endpoint_classes: kinds [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"
puts "endpoint_classes: wrote [llength $checks] rows to $out_file"
