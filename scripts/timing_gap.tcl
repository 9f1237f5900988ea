# Timing gap between the estimates and the routed layout

set stage $::env(GAP_STAGE)
set out $::env(GAP_OUT)

proc fail {text} {
    puts "timing_gap: FAIL $text"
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

proc emit {channel args} {
    puts $channel [join $args \t]
}

source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] net_lengths.tcl]

# Split a path into its clock, cell and wire parts
# Arrivals count from each clock's own edge. A cell arc ends on a pin
# that drives a net (it carries a capacitance), a wire arc on a load pin.
proc split_path {check} {
    set launch 0.0
    set launch_clock [dict get $check source_clock_path]
    if {[llength $launch_clock]} {
        set launch [dict get [lindex $launch_clock end] arrival]
    }
    set capture 0.0
    set capture_clock [dict get $check target_clock_path]
    if {[llength $capture_clock]} {
        set capture [dict get [lindex $capture_clock end] arrival]
    }
    set cell 0.0
    set wire 0.0
    set hops {}
    set previous ""
    set previous_arrival $launch
    foreach element [dict get $check source_path] {
        set arrival [dict get $element arrival]
        set step [expr {$arrival - $previous_arrival}]
        if {[dict exists $element capacitance] || $previous eq ""} {
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
            lappend hops [list [dict get $element net] [dict get $previous pin] [dict get $element pin] $step]
        }
        set previous $element
        set previous_arrival $arrival
    }
    return [dict create launch $launch capture $capture cell $cell wire $wire hops $hops \
        slack [dict get $check slack] crpr [dict get $check crpr] margin [dict get $check margin] \
        arrival [dict get $check data_arrival_time] pins [lmap element [dict get $check source_path] {dict get $element pin}] \
        from [expr {[llength $launch_clock] ? [dict get [lindex $launch_clock end] pin] : ""}]]
}

# Summarize the stages
if {$stage eq "report"} {
    set stages {cts grt routed}
    foreach name $stages {
        need_file $out/$name.tsv
        set channel [open $out/$name.tsv]
        set seen [dict create]
        while {[gets $channel line] >= 0} {
            set fields [split $line \t]
            set kind [lindex $fields 0]
            dict incr seen $kind
            switch -- $kind {
                path {
                    lassign $fields - id endpoint found slack launch capture crpr cell wire
                    dict set data $name path $id [dict create endpoint $endpoint found $found slack $slack \
                        launch $launch capture $capture crpr $crpr cell $cell wire $wire]
                }
                hop {
                    lassign $fields - id net delay
                    dict set data $name hop $id $net $delay
                }
                net {
                    lassign $fields - net role pin_cap wire_cap hpwl length li1 met1 met2 met3 met4 ndr
                    dict set data $name net $net [dict create role $role pin_cap $pin_cap wire_cap $wire_cap \
                        hpwl $hpwl length $length li1 $li1 met1 $met1 met2 $met2 met3 $met3 met4 $met4 ndr $ndr]
                }
                slew {
                    lassign $fields - pin slew driver_slew net
                    dict set data $name slew $pin [dict create slew $slew driver_slew $driver_slew net $net]
                }
                clock {
                    lassign $fields - clock sinks low high mean
                    dict set data $name clock $clock [dict create sinks $sinks low $low high $high mean $mean]
                }
                figure {
                    dict set data $name figure [lindex $fields 1] [lindex $fields 2]
                }
                clockpin {
                    lassign $fields - id side pin arrival slew cap
                    dict set data $name clockpin $id $side $pin [dict create arrival $arrival slew $slew cap $cap]
                }
                end {}
                default {
                    fail "$out/$name.tsv: unparsed record '$kind'"
                }
            }
        }
        close $channel
        foreach kind {path hop net slew clock figure end} {
            if {![dict exists $seen $kind]} {
                fail "$out/$name.tsv has no $kind section"
            }
        }
    }
    puts "timing_gap: read [join $stages {, }]"

    proc value {data stage args} {
        if {[dict exists $data $stage {*}$args]} {
            return [dict get $data $stage {*}$args]
        }
        return "-"
    }
    proc number {value {format %.2f}} {
        return [expr {[string is double -strict $value] ? [format $format $value] : "-"}]
    }
    proc table {channel header rows} {
        set widths {}
        foreach column [lindex [concat [list $header] $rows] 0] {
            lappend widths 0
        }
        foreach row [concat [list $header] $rows] {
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
    proc mean {values} {
        set values [lmap value $values {expr {[string is double -strict $value] ? $value : [continue]}}]
        if {![llength $values]} {
            return "-"
        }
        return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    set report [open $out/timing_gap.rst w]
    puts $report "Timing gap of the routed layout\n===============================\n"
    puts $report "Generated by scripts/timing_gap.tcl from the placement estimate after the"
    puts $report "tree (cts), the global-route estimate (grt) and the sign-off SPEF (routed),"
    puts $report "all at ss, 1.60 V, 100 C with 5% OCV. Times in ns, capacitance in fF.\n"

    # Layer resistance of the estimates and the extractions
    # The first resistance of each layer's RESOVER table is that of a wire
    # at minimum width, in the same unit as set_layer_rc.
    set rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set rule_files [list $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules $::env(GAP_RULES)]
    foreach path [concat [list $rc_file] $rule_files] {
        need_file $path
    }
    set channel [open $rc_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -capacitance \S+ -resistance (\S+)} $line -> layer ohms]} {
            dict set resistance $layer setRC [expr {$ohms * 1000.0}]
        }
    }
    close $channel
    set column 0
    foreach path $rule_files {
        incr column
        set channel [open $path]
        set lines [split [read $channel] \n]
        close $channel
        set index 0
        foreach line $lines {
            incr index
            if {[regexp {^Metal (\d) RESOVER 0$} $line -> metal]} {
                set layer [lindex {- li1 met1 met2 met3 met4 met5} $metal]
                set values [lindex $lines [expr {$index + 1}]]
                if {[llength $values] != 4 || ![string is double -strict [lindex $values 3]]} {
                    fail "$path: unparsed resistance '$values'"
                }
                dict set resistance $layer rules$column [expr {[lindex $values 3] * 1000.0}]
            }
        }
    }
    set rows {}
    foreach layer {met1 met2 met3 met4} {
        foreach key {setRC rules1 rules2} {
            if {![dict exists $resistance $layer $key]} {
                fail "no $key resistance for $layer"
            }
        }
        set estimate [dict get $resistance $layer setRC]
        lappend rows [list $layer [number $estimate %.3f] [number [dict get $resistance $layer rules1] %.3f] \
            [number [dict get $resistance $layer rules2] %.3f] \
            [number [expr {[dict get $resistance $layer rules2] / $estimate}] %.2f]]
    }
    puts $report "Wire resistance\n---------------\n"
    puts $report "Resistance in ohm per um at minimum width, as the estimates take it"
    puts $report "(setRC.tcl), as the flow's own extraction takes it (rcx_patterns.rules)"
    puts $report "and as sign-off extracts the slow corner ([file tail $::env(GAP_RULES)]).\n"
    table $report {Layer Estimate "Flow extraction" "Sign-off ss" "Ratio"} $rows

    # Stage summary
    set ids [lsort -integer [dict keys [dict get $data routed path]]]
    set rows {}
    foreach name $stages {
        set skews {}
        set cells {}
        set wires {}
        set slacks {}
        foreach id $ids {
            set path [value $data $name path $id]
            if {$path eq "-" || ![dict get $path found]} {
                continue
            }
            lappend skews [expr {[dict get $path capture] - [dict get $path launch]}]
            lappend cells [dict get $path cell]
            lappend wires [dict get $path wire]
            lappend slacks [dict get $path slack]
        }
        set clock [value $data $name clock clk]
        lappend rows [list $name [number [value $data $name figure worst_slack]] \
            "[value $data $name figure slew_violators] ([value $data $name figure slew_on_clock])" [llength $slacks] [number [mean $slacks]] \
            [number [mean $skews]] [number [mean $cells]] [number [mean $wires]] \
            "[number [dict get $clock low]] to [number [dict get $clock high]]" \
            [number [expr {[dict get $clock high] - [dict get $clock low]}]] \
            [number [value $data $name figure clock_cap_pf] %.1f]]
    }
    puts $report "Stages\n------\n"
    puts $report "The 20 paths are the routed layout's 20 worst setup endpoints, timed along"
    puts $report "the same pins at each stage (pins that the repair after global routing added"
    puts $report "are left out at cts). Skew is capture minus launch latency. Slew pins are"
    puts $report "those over the limit, with those on clock nets in parentheses.\n"
    table $report {Stage "Worst slack" "Slew pins" Paths "Mean slack" "Mean skew" "Mean cell" "Mean wire" "clk insertion" "clk skew" "Clock cap (pF)"} $rows

    # Worst endpoints
    set rows {}
    foreach id $ids {
        set routed [dict get $data routed path $id]
        set row [list $id [string range [dict get $routed endpoint] 0 44]]
        foreach name $stages {
            set path [value $data $name path $id]
            if {$path eq "-" || ![dict get $path found]} {
                lappend row - -
                continue
            }
            lappend row [number [dict get $path slack]][expr {[dict get $path found] == 2 ? "*" : ""}] \
                "[number [expr {[dict get $path capture] - [dict get $path launch]}]]/[number [dict get $path cell]]/[number [dict get $path wire]]"
        }
        lappend rows $row
    }
    puts $report "Worst setup endpoints\n---------------------\n"
    puts $report "Each stage gives the slack and skew/cell/wire of the path. A star marks a"
    puts $report "path timed between the same registers, where pin swaps left no path"
    puts $report "through every routed pin.\n"
    table $report {# Endpoint "cts slack" "cts s/c/w" "grt slack" "grt s/c/w" "routed slack" "routed s/c/w"} $rows

    # Nets that grew most on the worst paths
    set growth {}
    foreach id $ids {
        foreach {net delay} [value $data routed hop $id] {
            set before [value $data grt hop $id $net]
            if {[string is double -strict $before]} {
                lappend growth [list [expr {$delay - $before}] $id $net $delay $before [value $data cts hop $id $net]]
            }
        }
    }
    set rows {}
    set listed [dict create]
    foreach item [lsort -real -decreasing -index 0 $growth] {
        lassign $item change id net delay before placed
        if {[dict exists $listed $net] || [llength $rows] >= 12} {
            continue
        }
        dict set listed $net 1
        set capacities {}
        foreach name $stages {
            set record [value $data $name net $net]
            lappend capacities [expr {$record eq "-" ? "-" : [number [expr {[dict get $record pin_cap] + [dict get $record wire_cap]}] %.0f]}]
        }
        set routed [dict get $data routed net $net]
        set guide [value $data grt net $net]
        set layers [join [lmap layer {met1 met2 met3 met4} {expr {round([dict get $routed $layer])}}] /]
        set guide_layers [expr {$guide eq "-" ? "-" : [join [lmap layer {met1 met2 met3 met4} {expr {round([dict get $guide $layer])}}] /]}]
        lappend rows [list [string range $net 0 39] [number $placed] [number $before] [number $delay] {*}$capacities \
            [number [dict get $routed hpwl] %.0f] [expr {$guide eq "-" ? "-" : [number [dict get $guide length] %.0f]}] \
            $guide_layers [number [dict get $routed length] %.0f] $layers]
    }
    puts $report "Path nets with the largest wire delay growth\n--------------------------------------------\n"
    puts $report "Wire delay from the driver to the path's load pin, net capacitance, and"
    puts $report "lengths in um (half perimeter, guide and routed, each also on"
    puts $report "met1/met2/met3/met4).\n"
    table $report {Net "cts ns" "grt ns" "routed ns" "cts fF" "grt fF" "routed fF" HPWL Guide "Guide by layer" Routed "Routed by layer"} $rows

    # Worst slew pins
    set rows {}
    foreach pin [dict keys [dict get $data routed slew]] {
        set routed [dict get $data routed slew $pin]
        set net [dict get $routed net]
        set capacities {}
        foreach name $stages {
            set record [value $data $name net $net]
            lappend capacities [expr {$record eq "-" ? "-" : [number [expr {[dict get $record pin_cap] + [dict get $record wire_cap]}] %.0f]}]
        }
        set record [value $data routed net $net]
        if {$record eq "-"} {
            fail "slew pin $pin has no routed net record"
        }
        lappend rows [list [string range $pin 0 44] [number [value $data cts slew $pin slew]] \
            [number [value $data grt slew $pin slew]] [number [dict get $routed slew]] \
            [number [dict get $routed driver_slew]] {*}$capacities \
            [number [dict get $record length] %.0f] [dict get $record role]]
    }
    puts $report "Worst slew pins\n---------------\n"
    puts $report "Slew at the pin at each stage, the routed slew at the net's driver, and the"
    puts $report "net's capacitance and routed length (um).\n"
    table $report {Pin "cts ns" "grt ns" "routed ns" "routed driver ns" "cts fF" "grt fF" "routed fF" Routed Net} $rows

    # Clock nets that grew most
    set growth {}
    dict for {net routed} [dict get $data routed net] {
        if {[dict get $routed role] ne "clock"} {
            continue
        }
        set total [expr {[dict get $routed pin_cap] + [dict get $routed wire_cap]}]
        set guide [value $data grt net $net]
        if {$guide eq "-"} {
            continue
        }
        lappend growth [list [expr {$total - [dict get $guide pin_cap] - [dict get $guide wire_cap]}] $net]
    }
    set rows {}
    foreach item [lrange [lsort -real -decreasing -index 0 $growth] 0 11] {
        lassign $item change net
        set routed [dict get $data routed net $net]
        set guide [dict get $data grt net $net]
        set placed [value $data cts net $net]
        set layers [join [lmap layer {met1 met2 met3 met4} {expr {round([dict get $routed $layer])}}] /]
        set guide_layers [join [lmap layer {met1 met2 met3 met4} {expr {round([dict get $guide $layer])}}] /]
        lappend rows [list [string range $net 0 34] \
            [expr {$placed eq "-" ? "-" : [number [expr {[dict get $placed pin_cap] + [dict get $placed wire_cap]}] %.0f]}] \
            [number [expr {[dict get $guide pin_cap] + [dict get $guide wire_cap]}] %.0f] \
            [number [expr {[dict get $routed pin_cap] + [dict get $routed wire_cap]}] %.0f] \
            [number [dict get $routed hpwl] %.0f] [number [dict get $guide length] %.0f] $guide_layers \
            [number [dict get $routed length] %.0f] $layers [dict get $routed ndr]]
    }
    puts $report "Clock nets that grew most\n-------------------------\n"
    puts $report "Capacitance (fF) at each stage and lengths (um): half perimeter, guide and"
    puts $report "routed, with their split on met1/met2/met3/met4, and the routed rule.\n"
    table $report {Net "cts fF" "grt fF" "routed fF" HPWL Guide "Guide by layer" Routed "Routed by layer" Rule} $rows

    # Wiring by layer
    # Only nets that exist at every stage are summed, so that the repair
    # buffers added after global routing do not skew the totals.
    set rows {}
    foreach role {clock data} {
        foreach name $stages {
            set sums [dict create li1 0 met1 0 met2 0 met3 0 met4 0]
            set wire_cap 0.0
            set hpwl 0.0
            set ndr 0
            set count 0
            dict for {net record} [dict get $data routed net] {
                if {[dict get $record role] ne $role
                    || ![dict exists $data cts net $net] || ![dict exists $data grt net $net]} {
                    continue
                }
                set record [dict get $data $name net $net]
                incr count
                foreach layer [dict keys $sums] {
                    dict set sums $layer [expr {[dict get $sums $layer] + [dict get $record $layer]}]
                }
                set wire_cap [expr {$wire_cap + [dict get $record wire_cap]}]
                set hpwl [expr {$hpwl + [dict get $record hpwl]}]
                if {[dict get $record ndr] ni {- NULL}} {
                    incr ndr
                }
            }
            set length [tcl::mathop::+ {*}[dict values $sums]]
            if {$name eq "cts"} {
                lappend rows [list $role $name $count [number [expr {$hpwl / 1000.0}] %.1f] - - - - - \
                    [number [expr {$wire_cap / 1000.0}] %.1f] [number [expr {$wire_cap / max($hpwl, 1)}] %.3f] -]
                continue
            }
            lappend rows [list $role $name $count [number [expr {$hpwl / 1000.0}] %.1f] [number [expr {$length / 1000.0}] %.1f] \
                {*}[lmap layer {met1 met2 met3 met4} {number [expr {100.0 * [dict get $sums $layer] / max($length, 1)}] %.0f}] \
                [number [expr {$wire_cap / 1000.0}] %.1f] [number [expr {$wire_cap / max($length, 1)}] %.3f] $ndr]
        }
    }
    puts $report "Wiring\n------\n"
    puts $report "Clock nets and the nets of the paths and slew pins above, where they exist"
    puts $report "at every stage: half perimeter and wire length (guide at grt, routed wires"
    puts $report "at routed, in mm), each layer's share in percent, wire capacitance (pF) and"
    puts $report "its figure per um of wire (of half perimeter at cts), and the nets with a"
    puts $report "non-default rule.\n"
    table $report {Nets Stage Count "HPWL" Length "met1 %" "met2 %" "met3 %" "met4 %" "Wire cap" "fF/um" "With rule"} $rows

    # Clock path of the worst endpoint
    set rows {}
    foreach side {source_clock_path target_clock_path} {
        foreach pin [dict keys [value $data routed clockpin 1 $side]] {
            set row [list [expr {$side eq "source_clock_path" ? "launch" : "capture"}] $pin]
            foreach name $stages {
                set record [value $data $name clockpin 1 $side $pin]
                lappend row [expr {$record eq "-" ? "-" : [number [dict get $record arrival]]}]
            }
            set record [dict get $data routed clockpin 1 $side $pin]
            lappend row [number [dict get $record slew]] [value $data grt clockpin 1 $side $pin cap] [dict get $record cap]
            lappend rows $row
        }
    }
    puts $report "Clock paths of the worst endpoint\n---------------------------------\n"
    puts $report "Arrival at each driver of the launch and capture clock paths (ns), the routed"
    puts $report "slew, and the load it drives (fF) at grt and routed.\n"
    table $report {Side Driver "cts ns" "grt ns" "routed ns" "routed slew" "grt fF" "routed fF"} $rows
    close $report
    puts "timing_gap: wrote $out/timing_gap.rst"
    puts "timing_gap: PASS"
    exit 0
}

# Load the stage
set root $::env(GAP_ROOT)
set results $::env(GAP_RESULTS)
set views $::env(GAP_VIEWS)
set odb [dict get {cts 4_cts.odb grt 5_1_grt.odb routed 6_final.odb} $stage]
set libraries [list $views/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set inputs [concat $libraries [list $results/$odb $root/constraints/func.sdc $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]]
if {$stage eq "routed"} {
    lappend inputs $::env(GAP_SPEF)
} else {
    lappend inputs $out/targets.tsv
}
foreach path $inputs {
    need_file $path
}
file mkdir $out/$stage
foreach library $libraries {
    read_liberty $library
}
read_db $results/$odb
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $root
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$stage eq "routed"} {
    read_spef $::env(GAP_SPEF)
} elseif {$stage eq "grt"} {
    if {![grt::have_routes]} {
        fail "$odb holds no global routes"
    }
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "timing_gap: $stage loaded from $odb"

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set table [open $out/$stage.tsv w]
emit $table figure worst_slack [ns [sta::worst_slack_cmd max]]

# Choose the paths, pins and nets on the routed layout
if {$stage eq "routed"} {
    sta::redirect_file_begin $out/routed/worst.json
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format json
    sta::redirect_file_end
    set checks [lrange [lsort -real -index end [lmap check [read_checks $out/routed/worst.json] {
        list $check [dict get $check slack]}]] 0 19]
    if {[llength $checks] != 20} {
        fail "found [llength $checks] setup paths, not 20"
    }
    set targets [open $out/targets.tsv w]
    set id 0
    foreach item $checks {
        set path [split_path [lindex $item 0]]
        incr id
        set throughs [lmap hop [dict get $path hops] {lindex $hop 2}]
        set endpoint [lindex [dict get $path pins] end]
        set from [dict get $path from]
        if {$from eq ""} {
            set from [lindex [dict get $path pins] 0]
        }
        emit $targets path $id $from $endpoint {*}[lrange $throughs 0 end-1]
    }
    close $targets
}
set targets [open $out/targets.tsv r]
set paths {}
while {[gets $targets line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "path"} {
        lappend paths [lrange $fields 1 end]
    }
}
close $targets

# Time each path along the routed pins
# The repair after global routing added buffers that the tree's database
# lacks. Those pins are left out, which still names one path, since the
# pins kept are the same cells in the same order.
set path_nets {}
foreach item $paths {
    set throughs {}
    set missing 0
    foreach name [lassign $item id from endpoint] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            incr missing
        } else {
            lappend throughs -through $pin
        }
    }
    set from_pin [sta::find_pin $from]
    set to_pin [sta::find_pin $endpoint]
    set json $out/$stage/path_$id.json
    sta::redirect_file_begin $json
    if {$from_pin ne "NULL" && $from_pin ne "" && $to_pin ne "NULL" && $to_pin ne ""} {
        report_checks -path_delay max -from $from_pin {*}$throughs -to $to_pin -format json
    } else {
        puts "\{\"checks\": \[\n\]\n\}"
    }
    sta::redirect_file_end
    set checks [read_checks $json]
    set found 1

    # Fall back to the worst path between the same registers
    # Pin swaps by the repair after global routing can leave the routed
    # pins without a path through all of them in an earlier database.
    if {![llength $checks] && $from_pin ne "NULL" && $from_pin ne "" && $to_pin ne "NULL" && $to_pin ne ""} {
        sta::redirect_file_begin $json
        report_checks -path_delay max -from $from_pin -to $to_pin -format json
        sta::redirect_file_end
        set checks [read_checks $json]
        set found 2
        puts "timing_gap: $stage path $id timed between its registers ($missing pins missing)"
    }
    if {![llength $checks]} {
        emit $table path $id $endpoint 0 - - - - - -
        puts "timing_gap: $stage path $id not found"
        continue
    }
    set path [split_path [lindex $checks 0]]
    emit $table path $id $endpoint $found [ns [dict get $path slack]] [ns [dict get $path launch]] \
        [ns [dict get $path capture]] [ns [dict get $path crpr]] [ns [dict get $path cell]] [ns [dict get $path wire]]
    foreach hop [dict get $path hops] {
        lassign $hop net driver load delay
        emit $table hop $id $net [ns $delay]
        lappend path_nets $net
    }
    foreach side {source_clock_path target_clock_path} {
        foreach element [dict get [lindex $checks 0] $side] {
            if {[dict exists $element capacitance]} {
                emit $table clockpin $id $side [dict get $element pin] [ns [dict get $element arrival]] \
                    [ns [dict get $element slew]] [format %.1f [expr {[dict get $element capacitance] * 1e15}]]
            }
        }
    }
}
puts "timing_gap: $stage timed [llength $paths] paths"

# Count and read the slew pins
sta::redirect_file_begin $out/$stage/slew.rpt
report_check_types -max_slew -violators
sta::redirect_file_end
set violators [dict create]
set channel [open $out/$stage/slew.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        if {![dict exists $violators $pin]} {
            dict set violators $pin $slew
        }
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
        fail "$out/$stage/slew.rpt: unparsed line '$line'"
    }
}
close $channel
emit $table figure slew_violators [dict size $violators]
if {$stage eq "routed"} {
    set worst [lrange [lsort -stride 2 -index 1 -real -decreasing $violators] 0 39]
    set targets [open $out/targets.tsv a]
    foreach {pin slew} $worst {
        emit $targets slew $pin
    }
    close $targets
}
set slew_pins {}
set channel [open $out/targets.tsv]
while {[gets $channel line] >= 0} {
    if {[lindex [split $line \t] 0] eq "slew"} {
        lappend slew_pins [lindex [split $line \t] 1]
    }
}
close $channel
if {[llength $slew_pins] != 20} {
    fail "[llength $slew_pins] slew pins in $out/targets.tsv, not 20"
}
foreach name $slew_pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver_slew -
    foreach other [get_pins -of_objects $net -filter "direction == output"] {
        set driver_slew [get_property $other slew_max]
    }
    emit $table slew $name [get_property $pin slew_max] $driver_slew [get_full_name $net]
    lappend path_nets [get_full_name $net]
}

# Measure the clock sinks
# A sink's arrival is the midpoint of its early and late arrival, as in
# the clock-tree check, so that the derates stay out of the skew.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "name == clk0 || name == clk1"]
foreach clock {clk axil_clk} {
    set sinks [all_registers -clock $clock -clock_pins -rise_clock $clock]
    if {$clock eq "clk"} {
        set sinks [concat $sinks $macro_pins]
    }
    set arrivals {}
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e3} {
            fail "$clock sink [get_full_name $pin] has no arrival at $stage"
        }
        lappend arrivals [expr {($late + $early) / 2}]
    }
    if {![llength $arrivals]} {
        fail "$clock has no sinks at $stage"
    }
    set arrivals [lsort -real $arrivals]
    emit $table clock $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "timing_gap: %s %s insertion %.3f to %.3f ns" $stage $clock [lindex $arrivals 0] [lindex $arrivals end]]
}

# Describe each net
proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($scale)}]
}

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {__(clkbuf|clkdlybuf4s|sdlclkp)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk axil_clk}} {
            return 1
        }
    }
    return 0
}

set described [dict create]
foreach name [lsort -unique $path_nets] {
    dict set described $name data
}
set clock_cap 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[is_clock_net $net]} {
        dict set described [string map {\\ {}} [$net getName]] clock
    }
}

# The database keeps escaped brackets in names, which the timer drops.
foreach {name role} $described {
    set timing_net [sta::find_net $name]
    if {$timing_net eq "NULL" || $timing_net eq ""} {
        continue
    }
    set net [sta::sta_to_db_net $timing_net]
    set pin_cap [expr {[$timing_net pin_capacitance $scene max] * 1e15}]
    set wire_cap [expr {[$timing_net wire_capacitance $scene max] * 1e15}]
    if {$role eq "clock"} {
        set clock_cap [expr {$clock_cap + $pin_cap + $wire_cap}]
    }
    set lengths [net_lengths $net $stage]
    set ndr [$net getNonDefaultRule]
    emit $table net $name $role [format %.2f $pin_cap] [format %.2f $wire_cap] [format %.1f [net_hpwl $net]] \
        [format %.1f [tcl::mathop::+ {*}[dict values $lengths]]] \
        {*}[lmap layer {li1 met1 met2 met3 met4} {format %.1f [dict get $lengths $layer]}] \
        [expr {$ndr eq "NULL" ? "NULL" : [$ndr getName]}]
}
emit $table figure clock_cap_pf [format %.3f [expr {$clock_cap / 1000.0}]]

# Sort the slew pins by net
set on_clock 0
set on_diode 0
foreach name [dict keys $violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "slew pin $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [dict exists $described [get_full_name $net]]
        && [dict get $described [get_full_name $net]] eq "clock"} {
        incr on_clock
    }
    if {[string match */DIODE $name]} {
        incr on_diode
    }
}
emit $table figure slew_on_clock $on_clock
emit $table figure slew_on_diode $on_diode
puts "timing_gap: $stage described [dict size $described] nets"
emit $table end
close $table
puts "timing_gap: $stage written to $out/$stage.tsv"
