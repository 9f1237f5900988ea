# ECO stage extraction against sign-off's

set stage $::env(CAL_STAGE)
set out $::env(CAL_OUT)
set root [file normalize [file dirname [info script]]/..]
set signoff_corners {slow ss_100C_1v60 fast ff_n40C_1v95}

proc fail {text} {
    puts "eco_calibration: FAIL $text"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

proc ns {seconds} {
    return [format %.6f [expr {$seconds * 1e9}]]
}

# Write the worst slack of every setup and hold endpoint
# An endpoint captured by two clocks appears in two path groups, and its
# worst slack is kept.
proc write_endpoints {path scene} {
    set channel [open $path w]
    foreach side {max min} {
        set worst [dict create]
        foreach end [sta::find_timing_paths -path_delay $side -scenes $scene \
                -group_path_count 100000000 -endpoint_path_count 1] {
            set name [get_full_name [$end pin]]
            set slack [$end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        if {![dict size $worst]} {
            fail "no $side endpoints at $scene"
        }
        dict for {name slack} $worst {
            puts $channel [join [list slack $side [ns $slack] $name] \t]
        }
    }
    puts $channel end
    close $channel
    puts "eco_calibration: wrote [file tail $path]"
}

# Check that the SPEF annotated every net with a load
# Drivers of unused outputs and inputs have no net to annotate.
proc check_annotation {spef} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    if {![regexp {^Found \d+ unannotated drivers\.$} [lindex $lines 0]]} {
        fail "cannot read the annotation report of [file tail $spef]"
    }
    set missing {}
    set skipped 0
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers\.$} $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            fail "unparsed annotation line '$line'"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
            lappend missing $name
        } else {
            incr skipped
        }
    }
    if {[llength $missing]} {
        fail "[file tail $spef] leaves [llength $missing] loaded drivers unannotated, [lindex $missing 0] first"
    }
    puts "eco_calibration: [file tail $spef] annotates every loaded net, $skipped drivers without loads"
}

# Check that every cell with timing has a Liberty view
proc check_views {physical_file} {
    need_file $physical_file
    set physical [dict create]
    set channel [open $physical_file]
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            dict set physical $line 1
        }
    }
    close $channel
    set missing [dict create]
    foreach instance [sta::network_leaf_instances] {
        set master [[sta::sta_to_db_inst $instance] getMaster]
        if {[$master isBlock] || [dict exists $physical [$master getName]]} {
            continue
        }
        if {[$instance liberty_cell] eq "NULL"} {
            dict incr missing [$master getName]
        }
    }
    if {[dict size $missing]} {
        fail "no Liberty view for [join [dict keys $missing] {, }]"
    }
}

# Check the inputs of a timing session
if {$stage in {stage corner}} {
    set odb [file normalize $::env(CAL_ODB)]
    set mode $::env(CAL_MODE)
    set views $::env(CAL_VIEWS)
    set sram sky130_sram_2kbyte_1rw1r_32x512_8
    set libraries [dict create \
        slow [list $views/sky130_fd_sc_hd__ss_100C_1v60.lib $views/${sram}_TT_1p8V_25C.lib] \
        fast [list $views/sky130_fd_sc_hd__ff_n40C_1v95.lib $views/${sram}_TT_1p8V_25C.lib]]
    foreach path [concat {*}[dict values $libraries] [list $odb $root/constraints/$mode.sdc]] {
        need_file $path
    }
    file mkdir $out
    cd $out
    set start [clock seconds]
}

# Run the ECO stage's own timing
# Its script times one corner a session, as the stage does. The functional
# session extracts its corner and the shift session reads it.
if {$stage eq "stage"} {
    set corner $::env(CAL_CORNER)
    set ::env(CORNERS) {slow fast}
    set ::env(TIMING_CORNERS) $corner
    set ::env(SLOW_LIB_FILES) [dict get $libraries slow]
    set ::env(FAST_LIB_FILES) [dict get $libraries fast]
    set ::env(RESULTS_DIR) [file dirname $odb]
    set ::env(TIMING_ODB) [file tail $odb]
    set ::env(CONSTRAINTS_SDC) $root/constraints/func.sdc
    set ::env(TIMING_MODE) $mode
    set ::env(TIMING_EXTRACT) [expr {$mode eq "func"}]
    set ::env(TIMING_SPEF) $out/stage
    set ::env(TIMING_LABEL) calibration
    set ::env(TIMING_STEM) stage_${mode}_$corner
    set ::env(REPORTS_DIR) $out
    set ::env(DESIGN_NAME) ouzel_bdp
    set ::env(ECO_SETUP_TARGET) 0
    set ::env(ECO_HOLD_TARGET) 0
    if {!$::env(TIMING_EXTRACT)} {
        need_file $out/stage_$corner.spef
    }
    if {[catch {source $root/flow/eco_timing.tcl} message]} {
        fail "the ECO stage's timing stopped: $message"
    }
    check_views $views/physical.txt
    write_endpoints $out/stage_${mode}_$corner.tsv $corner
    puts "eco_calibration: $mode $corner stage session took [expr {[clock seconds] - $start}] s"
    exit 0
}

# Time one corner alone with one SPEF
# The constraints are read as the ECO stage and sign-off read them, after
# the parasitics and before them again, with scan_en held low in the
# functional mode.
if {$stage eq "corner"} {
    set corner $::env(CAL_CORNER)
    set spef [file normalize $::env(CAL_SPEF)]
    set label $::env(CAL_LABEL)
    need_file $spef
    define_corners $corner
    foreach library [dict get $libraries $corner] {
        read_liberty -corner $corner $library
    }
    read_db $odb
    check_views $views/physical.txt

    if {[catch {read_spef -corner $corner $spef} message]} {
        fail "[file tail $spef] does not read: $message"
    }
    set ::clock_tree_built 1
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
    read_sdc $root/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $spef
    check_annotation $spef
    puts "eco_calibration: $mode $corner timed on [file tail $spef]"
    write_endpoints $out/${label}_${mode}_$corner.tsv $corner
    puts "eco_calibration: $label $mode $corner session took [expr {[clock seconds] - $start}] s"
    exit 0
}

if {$stage ne "report"} {
    fail "unknown stage '$stage'"
}

# Read one table of endpoint slacks
# Sign-off's own table holds many other records, and only its slack and
# worst records are read. Every slack record must parse, and the table
# must end with its end record, so that a cut file stops the run.
proc read_slacks {path own} {
    need_file $path
    set slacks [dict create max {} min {}]
    set starts [dict create max {} min {}]
    set worst [dict create]
    set ended 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set kind [lindex $fields 0]
        if {$ended} {
            fail "$path: line after the end record '$line'"
        }
        if {$kind eq "end" && [llength $fields] == 1} {
            set ended 1
        } elseif {$own && $kind eq "slack" && [llength $fields] == 4} {
            lassign $fields - side slack name
        } elseif {!$own && $kind eq "slack" && [llength $fields] == 7} {
            lassign $fields - side - - slack name start
        } elseif {!$own && $kind eq "worst" && [llength $fields] == 3} {
            lassign $fields - side slack
            if {$side ni {max min} || ![string is double -strict $slack]} {
                fail "$path: unparsed line '$line'"
            }
            dict set worst $side $slack
            continue
        } elseif {$own || $kind eq "slack"} {
            fail "$path: unparsed line '$line'"
        } else {
            continue
        }
        if {$kind eq "end"} {
            continue
        }
        if {$side ni {max min} || ![string is double -strict $slack] || $name eq ""} {
            fail "$path: unparsed line '$line'"
        }
        if {![dict exists $slacks $side $name] || $slack < [dict get $slacks $side $name]} {
            dict set slacks $side $name $slack
            if {!$own} {
                dict set starts $side $name $start
            }
        }
    }
    close $channel
    if {!$ended} {
        fail "$path has no end record"
    }
    foreach side {max min} {
        if {![dict size [dict get $slacks $side]]} {
            fail "$path has no $side endpoints"
        }
    }
    if {!$own && [dict size $worst] != 2} {
        fail "$path has no worst slack records"
    }
    return [list $slacks $worst $starts]
}

proc same_endpoints {first first_name second second_name side} {
    foreach {one one_name other other_name} [list $first $first_name $second $second_name $second $second_name $first $first_name] {
        foreach name [dict keys [dict get $one $side]] {
            if {![dict exists $other $side $name]} {
                fail "endpoint $name is in $one_name and not in $other_name ($side)"
            }
        }
    }
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ps {value} {
    return [format %.1f [expr {round($value * 10000.0) / 10.0}]]
}

set signoff_dir $::env(CAL_SIGNOFF)
set count [expr {[info exists ::env(CAL_COUNT)] ? $::env(CAL_COUNT) : 100}]
set rows {{func slow setup max} {func slow hold min} {func fast hold min} {shift slow hold min} {shift fast hold min}}

# Read every timing of each mode and corner
# stage is the ECO stage's own session, one corner a session, extraction
# and signoff_spef each time one corner alone, and signoff is sign-off's
# own table.
foreach mode {func shift} {
    foreach {corner signoff_corner} $signoff_corners {
        lassign [read_slacks $out/stage_${mode}_$corner.tsv 1] tables($mode,$corner,stage)
        lassign [read_slacks $out/extraction_${mode}_$corner.tsv 1] tables($mode,$corner,extraction)
        lassign [read_slacks $out/signoff_spef_${mode}_$corner.tsv 1] tables($mode,$corner,signoff_spef)
        lassign [read_slacks $signoff_dir/timing/$mode/$signoff_corner/sta.tsv 0] \
            tables($mode,$corner,signoff) worst($mode,$corner) starts($mode,$corner)
        foreach side {max min} {
            foreach label {stage signoff_spef signoff} {
                same_endpoints $tables($mode,$corner,extraction) "extraction_${mode}_$corner" \
                    $tables($mode,$corner,$label) "${label}_${mode}_$corner" $side
            }
        }
        puts "eco_calibration: $mode $corner read, [dict size [dict get $tables($mode,$corner,signoff) max]] setup and\
            [dict size [dict get $tables($mode,$corner,signoff) min]] hold endpoints in every timing"
    }
}

# Compare the timings on the chosen endpoints
# The endpoints are the worst of the extraction and of sign-off's own
# table, and every one that fails in any timing. A difference is stage
# minus sign-off, so a positive one is optimistic for the stage. A port
# path starts or ends at a port in sign-off's table, and its budget counts
# from the reference pin that the constraints choose.
proc target {values} {
    if {![llength $values]} {
        return 0.0
    }
    set largest [tcl::mathfunc::max {*}$values]
    return [expr {max(0.0, ceil($largest * 1000.0 / 5.0 - 1e-6) * 5.0 / 1000.0)}]
}

set summary {}
set details [open $out/endpoints.csv w]
puts $details "mode,corner,check,endpoint,startpoint,stage_slack,extraction_slack,signoff_spef_slack,signoff_slack"
foreach row $rows {
    lassign $row mode corner check side
    set chosen [dict create]
    foreach label {extraction signoff} {
        set sorted [lsort -real -stride 2 -index 1 [dict get $tables($mode,$corner,$label) $side]]
        foreach {name slack} [lrange $sorted 0 [expr {2 * $count - 1}]] {
            dict set chosen $name 1
        }
    }
    foreach label {stage extraction signoff_spef signoff} {
        dict for {name slack} [dict get $tables($mode,$corner,$label) $side] {
            if {$slack < 0} {
                dict set chosen $name 1
            }
        }
    }
    set differences [dict create extraction {} session {} stage {} registers {}]
    set ports 0
    set everywhere {}
    dict for {name slack} [dict get $tables($mode,$corner,stage) $side] {
        lappend everywhere [expr {$slack - [dict get $tables($mode,$corner,signoff) $side $name]}]
    }
    foreach name [lsort [dict keys $chosen]] {
        foreach label {stage extraction signoff_spef signoff} {
            set $label [dict get $tables($mode,$corner,$label) $side $name]
        }
        set start [dict get $starts($mode,$corner) $side $name]
        dict lappend differences extraction [expr {$extraction - $signoff_spef}]
        dict lappend differences session [expr {$signoff_spef - $signoff}]
        dict lappend differences stage [expr {$stage - $signoff}]
        if {[string first / $name] < 0 || [string first / $start] < 0} {
            incr ports
        } else {
            dict lappend differences registers [expr {$stage - $signoff}]
        }
        puts $details [join [list $mode [dict get $signoff_corners $corner] $check "\"$name\"" "\"$start\"" \
            $stage $extraction $signoff_spef $signoff] ,]
    }

    # Round the largest optimistic difference up to 5 ps
    set all [target [concat [dict get $differences extraction] [dict get $differences stage]]]
    set registers [target [concat [dict get $differences extraction] [dict get $differences registers]]]
    lappend summary [list $mode [dict get $signoff_corners $corner] $check [dict size $chosen] $ports \
        $differences $all $registers [tcl::mathfunc::max {*}$everywhere]]
}
close $details

# Compare the worst slacks with sign-off's own
set reproduced {}
foreach mode {func shift} {
    foreach {corner signoff_corner} $signoff_corners {
        foreach side {max min} {
            set own [tcl::mathfunc::min {*}[dict values [dict get $tables($mode,$corner,signoff_spef) $side]]]
            lappend reproduced [list $mode $signoff_corner [dict get {max setup min hold} $side] $own [dict get $worst($mode,$corner) $side]]
        }
    }
}

# Write the table and the summary
set table [open $out/eco_calibration.csv w]
puts $table [join {mode corner check endpoints port_paths extraction_mean_ps extraction_median_ps extraction_worst_ps
    session_mean_ps session_median_ps session_worst_ps stage_mean_ps stage_median_ps stage_worst_ps
    stage_worst_registers_ps stage_worst_every_endpoint_ps target_ps target_registers_ps} ,]
set text [open $out/eco_calibration.txt w]
puts $text "ECO stage extraction against sign-off's on [file normalize $::env(CAL_ODB)]\n"
puts $text "Differences in ps, the stage's slack minus sign-off's, on the worst $count endpoints of each timing"
puts $text "and every failing one (positive is optimistic for the stage)."
puts $text "  extraction  the stage's extraction against sign-off's SPEF, each timed with one corner loaded"
puts $text "  session     sign-off's SPEF timed so, against sign-off's own report"
puts $text "  stage       the ECO stage's own timing, one corner a session, against sign-off's own report"
puts $text "  registers   the stage's largest difference on paths between registers, no port at either end"
puts $text "  every       the stage's largest difference on every endpoint of the timing, listed or not"
puts $text "  target      the largest extraction or stage difference, rounded up to 5 ps, at least 0,"
puts $text "              on every endpoint and on the paths between registers alone\n"
set format "%-6s %-13s %-6s %9s %5s %20s %20s %20s %9s %6s %13s"
puts $text [format $format mode corner check endpoints ports "extraction mean/med/max" "session mean/med/max" \
    "stage mean/med/max" registers every "target all/reg"]
foreach item $summary {
    lassign $item mode corner check chosen ports differences all registers every
    set fields [list $mode $corner $check $chosen $ports]
    set cells {}
    foreach part {extraction session stage} {
        set values [dict get $differences $part]
        set figures [list [ps [mean $values]] [ps [median $values]] [ps [tcl::mathfunc::max {*}$values]]]
        lappend fields {*}$figures
        lappend cells [join $figures /]
    }
    set register_values [dict get $differences registers]
    set register_worst [expr {[llength $register_values] ? [ps [tcl::mathfunc::max {*}$register_values]] : "-"}]
    lappend fields $register_worst [ps $every] [ps $all] [ps $registers]
    puts $table [join $fields ,]
    puts $text [format $format $mode $corner $check $chosen $ports {*}$cells $register_worst [ps $every] \
        "[ps $all]/[ps $registers]"]
    puts [format "eco_calibration: %s %s %s, %d endpoints (%d port paths), extraction worst %s ps, stage worst %s ps, target %s ps (%s ps between registers)" \
        $mode $corner $check $chosen $ports [ps [tcl::mathfunc::max {*}[dict get $differences extraction]]] \
        [ps [tcl::mathfunc::max {*}[dict get $differences stage]]] [ps $all] [ps $registers]]
}
close $table
puts $text "\nWorst slack in ns, sign-off's SPEF timed with one corner loaded against sign-off's own report\n"
set format "%-6s %-13s %-6s %10s %10s %10s"
puts $text [format $format mode corner check session sign-off difference]
foreach item $reproduced {
    lassign $item mode corner check own theirs
    puts $text [format $format $mode $corner $check [format %.4f $own] [format %.4f $theirs] \
        [format %.4f [expr {round(($own - $theirs) * 10000.0) / 10000.0}]]]
}
close $text
puts "eco_calibration: wrote $out/eco_calibration.csv, eco_calibration.txt and endpoints.csv"
puts "eco_calibration: PASS"
