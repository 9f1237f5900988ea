# Bound-cycle path stages

proc fail {text} {
    puts "path_stages: FAIL $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] net_lengths.tcl]

# Time paths into a list of checks
proc time_paths {json args} {
    sta::redirect_file_begin $json
    report_checks -path_delay max -scenes slow -format json {*}$args
    sta::redirect_file_end
    return [read_checks $json]
}

# Write one reStructuredText table
proc table {channel header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set format [join [lmap width $widths {string cat %- $width s}] " "]
    puts $channel $rule
    puts $channel [string trimright [format $format {*}$header]]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright [format $format {*}$row]]
    }
    puts $channel "$rule\n"
}

# Collect the inputs
set odb_file [file normalize $::env(PATH_ODB)]
set out_file [file normalize $::env(PATH_OUT)]
set spef_file ""
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
    set spef_file [file normalize $::env(PATH_SPEF)]
}
set root [file normalize [file dirname [info script]]/..]
# Find the flow's views beside its results folder
set views [file normalize [file dirname $odb_file]/../../../../views]
if {[info exists ::env(PATH_VIEWS)]} {
    set views $::env(PATH_VIEWS)
}
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corner_libraries [dict create \
    slow [list $views/sky130_fd_sc_hd__ss_100C_1v60.lib $views/${sram}_TT_1p8V_25C.lib] \
    fast [list $views/sky130_fd_sc_hd__ff_n40C_1v95.lib $views/${sram}_TT_1p8V_25C.lib]]
foreach path [concat {*}[dict values $corner_libraries] [list $odb_file $root/constraints/func.sdc $root/flow/layer_rc.tcl]] {
    need_file $path
}
if {$spef_file ne ""} {
    need_file $spef_file
}
file mkdir [file dirname $out_file]
set work [file rootname $out_file]_json
file mkdir $work

# Load the database
# Both corners are defined because the layer parasitics name both, and
# only the slow one is reported.
define_corners slow fast
dict for {corner libraries} $corner_libraries {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $odb_file
set block [ord::get_db_block]
puts "path_stages: read [file tail $odb_file], [llength [$block getInsts]] instances"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
source $root/flow/layer_rc.tcl

# Choose the parasitics
# A database with global routes is estimated from them, one without from
# placement, unless a SPEF of the routed layout is given.
set has_guides 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set has_guides 1
        break
    }
}
if {$spef_file ne ""} {
    read_spef -corner slow $spef_file
    set parasitics "SPEF [file tail $spef_file]"
    set length_source wires
} elseif {$has_guides} {
    if {![grt::have_routes]} {
        set guide_file [file dirname $odb_file]/route.guide
        need_file $guide_file
        read_guides $guide_file
    }
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
    set length_source guides
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
    set length_source none
}
puts "path_stages: parasitics from the $parasitics"

# Update timing before any report is redirected
# The timer's warnings would otherwise land in the first JSON report.
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "path_stages: worst setup slack %.3f ns" $worst]

# Find the SRAMs and the bound cycle's registers
set macros {}
set spare_starts {}
set spare_words {}
set port_starts {}
set window_ends {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [sta::find_instance $name]
        continue
    }
    if {![string match *__*df* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^(u_xbar\.g_bank\[\d+\]\.spare_select|g_bank\[\d+\]\.u_bank\.spare_data\[|u_xbar\.spare_word\[)} $name]} {
        lappend spare_starts [sta::find_instance $name]
        if {[string match {u_xbar.spare_word\[*} $name]} {
            lappend spare_words [sta::find_instance $name]
        }
    } elseif {[regexp {^g_bank\[\d+\]\.u_bank\.read_data\[} $name]} {
        lappend port_starts [sta::find_instance $name]
    } elseif {[regexp {^g_window\[\d+\]\.} $name]} {
        lappend window_ends [sta::find_instance $name]
    }
}
foreach {label group} [list SRAM $macros "spare bus" $spare_starts "spare read" $spare_words "port 1" $port_starts windows $window_ends] {
    if {![llength $group] || "NULL" in $group} {
        fail "no $label registers found"
    }
}
puts "path_stages: [llength $macros] SRAMs, [llength $spare_starts] spare bus, [llength $port_starts] port 1 and [llength $window_ends] window registers"

# Look up nets in the database
proc db_net {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        fail "net $name is not in the timer"
    }
    return [sta::sta_to_db_net $net]
}

proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
            incr count
        }
    }
    return $count
}

# Convert a pin location from metres to um
proc element_point {element} {
    return [list [expr {[dict get $element x] * 1e6}] [expr {[dict get $element y] * 1e6}]]
}

proc is_repeater {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv|bufbuf|dlygate|clkdlybuf4s)_} $master]
}

# Split one check into clock, margin and derate figures
# Reported delays carry the derates: 5% late on the launch clock and the
# data, 5% early on the capture clock. The share that OCV takes is the
# derated delay less the delay without it, before the credit for the
# common clock path. A path launched on the falling edge (an SRAM output)
# starts its clock path at half the period, which is not latency.
proc check_figures {check period} {
    set launch_edge [dict get [lindex [dict get $check source_clock_path] 0] arrival]
    set launch_at [dict get [lindex [dict get $check source_clock_path] end] arrival]
    set launch [expr {$launch_at - $launch_edge}]
    set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
    set arrival [dict get $check data_arrival_time]
    set required [dict get $check required_time]
    set crpr [dict get $check crpr]
    set margin [dict get $check margin]
    set uncertainty [expr {$period + $capture + $crpr - $margin - $required}]
    set data [expr {$arrival - $launch_at}]
    set data_ocv [expr {$data * 0.05 / 1.05}]
    set launch_ocv [expr {$launch * 0.05 / 1.05}]
    set capture_ocv [expr {$capture * 0.05 / 0.95}]
    set start [lindex [dict get $check source_path] 0]
    set end [lindex [dict get $check source_path] end]
    set span [expr {1e6 * (abs([dict get $end x] - [dict get $start x]) + abs([dict get $end y] - [dict get $start y]))}]
    return [dict create launch $launch capture $capture data $data crpr $crpr margin $margin \
        uncertainty $uncertainty slack [dict get $check slack] data_ocv $data_ocv launch_ocv $launch_ocv \
        capture_ocv $capture_ocv ocv [expr {$data_ocv + $launch_ocv + $capture_ocv - $crpr}] span $span]
}

set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set report [open $out_file w]
puts $report "Layout [file tail $odb_file], [set parasitics], ss 1.60 V 100 C, func mode,"
puts $report "propagated clocks. Times in ns, lengths in um, capacitance in fF. The"
puts $report "timer's JSON report gives four significant figures, so arrivals past 10 ns"
puts $report "and the sums taken from them are to 10 ps.\n"

# List one path stage by stage
proc list_stages {channel title check period length_source} {
    set elements [dict get $check source_path]
    set rows {}
    set sums [dict create clock_to_q 0.0 logic 0.0 repeaters 0.0 wires 0.0 routed 0.0 manhattan 0.0 repeater_count 0 logic_count 0]
    set previous_arrival [dict get [lindex [dict get $check source_clock_path] end] arrival]
    set count [llength $elements]
    for {set index 0} {$index < $count} {incr index} {
        set element [lindex $elements $index]
        if {![dict exists $element capacitance]} {
            set previous_arrival [dict get $element arrival]
            continue
        }
        set master [dict get $element cell]
        set cell_delay [expr {[dict get $element arrival] - $previous_arrival}]
        set load [lindex $elements [expr {$index + 1}]]
        set net_name [dict get $element net]
        set net [db_net $net_name]
        set lengths [net_lengths $net $length_source]
        set routed [tcl::mathop::+ {*}[dict values $lengths]]
        set drive "-"
        regexp {_(\d+)$} $master -> drive
        lassign [element_point $element] x y
        set wire_delay 0.0
        set load_slew "-"
        set distance 0.0
        if {$load ne ""} {
            set wire_delay [expr {[dict get $load arrival] - [dict get $element arrival]}]
            set load_slew [ns [dict get $load slew]]
            lassign [element_point $load] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        }
        set short [regsub {^sky130_fd_sc_hd__} $master {}]
        if {$index <= 1} {
            set kind launch
            dict set sums clock_to_q [expr {[dict get $sums clock_to_q] + $cell_delay}]
        } elseif {[is_repeater $master]} {
            set kind repeater
            dict set sums repeaters [expr {[dict get $sums repeaters] + $cell_delay}]
            dict incr sums repeater_count
        } else {
            set kind logic
            dict set sums logic [expr {[dict get $sums logic] + $cell_delay}]
            dict incr sums logic_count
        }
        dict set sums wires [expr {[dict get $sums wires] + $wire_delay}]
        dict set sums routed [expr {[dict get $sums routed] + $routed}]
        dict set sums manhattan [expr {[dict get $sums manhattan] + $distance}]
        lappend rows [list [llength $rows] [dict get $element instance] $short $drive [fanout $net] \
            {*}[lmap layer {met1 met2 met3 met4} {format %.0f [dict get $lengths $layer]}] \
            [format %.0f $distance] [ns $cell_delay] [ns $wire_delay] [ns [dict get $element slew]] $load_slew \
            [format %.1f [expr {[dict get $element capacitance] * 1e15}]] [format "%.0f, %.0f" $x $y]]
        set previous_arrival [dict get $element arrival]
    }
    set endpoint [lindex $elements end]
    puts $channel "$title\n[string repeat - [string length $title]]\n"
    puts $channel "From [dict get $check startpoint] to [dict get $check endpoint], slack [ns [dict get $check slack]] ns."
    puts $channel "Each row is one driver with its net: drive, fanout, wire length by layer"
    puts $channel "($length_source), Manhattan distance to the path's load pin, cell and wire"
    puts $channel "delay, slew at the driver and at the load, load capacitance and the"
    puts $channel "driver's pin location. Stage 0 is the launch register.\n"
    table $channel {# Instance Cell Drive Fanout met1 met2 met3 met4 Manhattan Cell Wire "Slew out" "Slew in" Load Location} $rows
    return $sums
}

# Summarize where the cycle goes
proc write_budget {channel check sums period} {
    set figures [check_figures $check $period]
    set rows {}
    foreach {label value} [list \
        "launch clock latency" [dict get $figures launch] \
        "clock to Q" [dict get $sums clock_to_q] \
        "logic cells ([dict get $sums logic_count])" [dict get $sums logic] \
        "repeaters ([dict get $sums repeater_count])" [dict get $sums repeaters] \
        "wires" [dict get $sums wires] \
        "data path" [dict get $figures data] \
        "capture clock latency" [dict get $figures capture] \
        "skew (capture less launch)" [expr {[dict get $figures capture] - [dict get $figures launch]}] \
        "setup time" [dict get $figures margin] \
        "uncertainty" [dict get $figures uncertainty] \
        "common path credit" [dict get $figures crpr] \
        "OCV, late on the data path" [dict get $figures data_ocv] \
        "OCV, late on the launch clock" [dict get $figures launch_ocv] \
        "OCV, early on the capture clock" [dict get $figures capture_ocv] \
        "OCV less the common path credit" [dict get $figures ocv] \
        "slack" [dict get $figures slack]] {
        lappend rows [list $label [ns $value]]
    }
    lappend rows [list "routed length, um" [format %.0f [dict get $sums routed]]]
    lappend rows [list "Manhattan, driver to load, um" [format %.0f [dict get $sums manhattan]]]
    lappend rows [list "Manhattan, start to end, um" [format %.0f [dict get $figures span]]]
    table $channel {Item ns} $rows
    return $figures
}

# Write one clock path by driver
proc clock_rows {check side} {
    set rows {}
    foreach element [dict get $check $side] {
        if {![dict exists $element capacitance]} {
            continue
        }
        lassign [element_point $element] x y
        set driver [dict get $element instance]
        if {$driver eq ""} {
            set driver "[dict get $element pin] (port)"
        }
        lappend rows [list $driver [regsub {^sky130_fd_sc_hd__} [dict get $element cell] {}] \
            [ns [dict get $element arrival]] [ns [dict get $element slew]] \
            [format %.1f [expr {[dict get $element capacitance] * 1e15}]] [format "%.0f, %.0f" $x $y]]
    }
    return $rows
}

# List the worst path of each bus and of each SRAM cycle before it
# The SRAM cycles run from the falling edge at the SRAM's clock pin to the
# spare read register and to the port 1 read registers.
set details {}
foreach {label starts ends} [list "Worst spare bus path" $spare_starts $window_ends \
    "Worst port 1 path" $port_starts $window_ends \
    "Worst SRAM cycle of the spare read" $macros $spare_words \
    "Worst SRAM cycle of port 1" $macros $port_starts] {
    set checks [time_paths $work/[string map {" " _} $label].json -from $starts -to $ends]
    if {[llength $checks] != 1} {
        fail "$label: [llength $checks] paths found"
    }
    set check [lindex $checks 0]
    set sums [list_stages $report $label $check $period $length_source]
    set figures [write_budget $report $check $sums $period]
    foreach {side title} {source_clock_path "Launch clock path" target_clock_path "Capture clock path"} {
        puts $report "$title of the [string range $label 6 end]:\n"
        table $report {Driver Cell Arrival Slew Load Location} [clock_rows $check $side]
    }
    lappend details $label $check $figures
    puts [format "path_stages: %s, slack %s ns, data path %s ns, launch %s ns, capture %s ns" \
        [string tolower $label] [ns [dict get $figures slack]] [ns [dict get $figures data]] \
        [ns [dict get $figures launch]] [ns [dict get $figures capture]]]
}

# Tabulate the clock latencies of the worst paths
proc latency_rows {checks period} {
    set rows {}
    foreach check $checks {
        set figures [check_figures $check $period]
        lappend rows [list [expr {[llength $rows] + 1}] [regsub {\$_.*$} [regsub {/[A-Z_]+$} [dict get $check startpoint] {}] {}] \
            [regsub {\$_.*$} [regsub {/[A-Z_]+$} [dict get $check endpoint] {}] {}] \
            [ns [dict get $figures launch]] [ns [dict get $figures capture]] \
            [ns [expr {[dict get $figures capture] - [dict get $figures launch]}]] [ns [dict get $figures crpr]] \
            [ns [dict get $figures data]] [ns [dict get $figures ocv]] [ns [dict get $figures slack]]]
    }
    return $rows
}

set header {# Start End Launch Capture Skew CRPR Data OCV Slack}
set checks [time_paths $work/worst_20.json -from [concat $spare_starts $port_starts] -to $window_ends \
    -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $checks] != 20} {
    fail "[llength $checks] bound-cycle paths found, not 20"
}
set title "Clock latencies of the 20 worst bound-cycle paths"
puts $report "$title\n[string repeat - [string length $title]]\n"
puts $report "One path to each of the 20 worst window endpoints from a bank read, spare data"
puts $report "or spare select register, on this layout's own timing. OCV is the share that"
puts $report "the derates take, less the common path credit (CRPR).\n"
table $report $header [latency_rows $checks $period]
set pairs [open [file rootname $out_file].pairs w]
foreach check $checks {
    puts $pairs [list [regsub {/[A-Z_]+$} [dict get $check startpoint] {}] [regsub {/[A-Z_]+$} [dict get $check endpoint] {}]]
}
close $pairs
set launches [lmap check $checks {dict get [check_figures $check $period] launch}]
set captures [lmap check $checks {dict get [check_figures $check $period] capture}]
puts [format "path_stages: 20 worst, slack %s to %s ns, launch %s to %s ns, capture %s to %s ns" \
    [ns [dict get [lindex $checks 0] slack]] [ns [dict get [lindex $checks end] slack]] \
    [ns [tcl::mathfunc::min {*}$launches]] [ns [tcl::mathfunc::max {*}$launches]] \
    [ns [tcl::mathfunc::min {*}$captures]] [ns [tcl::mathfunc::max {*}$captures]]]

# Time the pairs of another layout
# A file of start and end registers, one pair a line, gives the same
# paths on every layout, so that their latencies can be compared.
if {[info exists ::env(PATH_PAIRS)] && $::env(PATH_PAIRS) ne ""} {
    need_file $::env(PATH_PAIRS)
    set channel [open $::env(PATH_PAIRS)]
    set tracked {}
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line start end
        set from [sta::find_instance $start]
        set to [sta::find_instance $end]
        if {$from eq "NULL" || $to eq "NULL" || $from eq "" || $to eq ""} {
            fail "pair $start to $end is not in [file tail $odb_file]"
        }
        set found [time_paths $work/pair.json -from $from -to $to]
        if {[llength $found] != 1} {
            fail "no path from $start to $end"
        }
        lappend tracked [lindex $found 0]
    }
    close $channel
    set title "Clock latencies of the given pairs"
    puts $report "$title\n[string repeat - [string length $title]]\n"
    puts $report "The same registers as listed in [file tail $::env(PATH_PAIRS)], in its order.\n"
    table $report $header [latency_rows $tracked $period]
    puts "path_stages: timed [llength $tracked] given pairs"

    # List the first pair stage by stage
    set sums [list_stages $report "First given pair" [lindex $tracked 0] $period $length_source]
    write_budget $report [lindex $tracked 0] $sums $period
}

# Check the derate share without the derates
# The slack of each listed path is timed again with every derate at 1, so
# the computed OCV share can be compared with the real change.
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "path_stages: worst setup slack without derates %.3f ns" $worst]
set rows {}
foreach {label check figures} $details {
    set again [time_paths $work/no_derate.json -from [sta::find_instance [regsub {/[^/]+$} [dict get $check startpoint] {}]] \
        -to [sta::find_instance [regsub {/[^/]+$} [dict get $check endpoint] {}]]]
    if {[llength $again] != 1} {
        fail "$label: no path without derates"
    }
    set gain [expr {[dict get [lindex $again 0] slack] - [dict get $figures slack]}]
    lappend rows [list $label [ns [dict get $figures slack]] [ns [dict get [lindex $again 0] slack]] [ns $gain] [ns [dict get $figures ocv]]]
    puts "path_stages: [string tolower $label] gains [ns $gain] ns without derates, computed [ns [dict get $figures ocv]] ns"
}
set title "Slack without OCV"
puts $report "$title\n[string repeat - [string length $title]]\n"
puts $report "The worst path between the same two registers, timed again with no derate.\n"
table $report {Path Slack "Without derates" Gain "Computed OCV"} $rows
close $report
puts "path_stages: wrote $out_file"
