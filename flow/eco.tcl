# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/repair_cells.tcl
source $flow_dir/clock_skew.tcl
set results $::env(RESULTS_DIR)
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)

# Whether a pass balances the routed clk tree (see "Balance the clk tree")
set balance_clock_tree 0

# Each pass repairs in an OpenROAD session of its own, and each timing is
# another. Extraction reorders the wires that it reads, and the detailed
# router of this OpenROAD then misreads about 1,600 of the reordered nets as
# diagonal wires (DRT-1010), so the session that routes never extracts. A
# session of its own also lets the loop go back to an earlier pass.
proc openroad_session {script log args} {
    puts "eco: [file tail $script] [join $args], log [file tail $log]"
    exec env {*}$args $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $script |& tee $log >@ stdout
    set file [open $log]
    set text [read $file]
    close $file
    return $text
}

# Time a routed database in both modes, one corner a session
# With both corners loaded, the port delays of the fast corner took the
# slow corner's reference arrival (12.5 ps on release 1.1's port paths). The
# functional sessions extract their corner and the shift sessions read it.
# A mode's endpoint counts add up its corners, and its slew and capacitance
# counts are the larger corner's.
proc time_routed {odb stem label} {
    set figures [dict create]
    foreach {mode extract} {func 1 shift 0} {
        foreach corner $::env(CORNERS) {
            set text [openroad_session $::flow_dir/eco_timing.tcl $::env(LOG_DIR)/${stem}_${mode}_$corner.log \
                TIMING_ODB=$odb TIMING_SPEF=$::env(RESULTS_DIR)/$stem TIMING_LABEL=$label TIMING_CORNERS=$corner \
                TIMING_MODE=$mode TIMING_EXTRACT=$extract TIMING_STEM=${stem}_${mode}_$corner]
            foreach line [split $text \n] {
                if {[regexp {^timing: [^,]+, (\S+) (\S+) (\S+), WNS (\S+) ns, TNS (\S+) ns$} \
                        $line -> line_mode line_corner check worst total]} {
                    dict set figures $line_mode $line_corner $check [list $worst $total]
                } elseif {[regexp {^timing: [^,]+, (\S+), (\d+) setup and (\d+) hold endpoints below the targets, (\S+) and (\S+) ns short$} \
                        $line -> line_mode setup_count hold_count setup_short hold_short]} {
                    foreach {key check value} [list count setup $setup_count count hold $hold_count \
                            short setup $setup_short short hold $hold_short] {
                        set sum $value
                        if {[dict exists $figures $line_mode $key $check]} {
                            set sum [expr {[dict get $figures $line_mode $key $check] + $value}]
                        }
                        dict set figures $line_mode $key $check $sum
                    }
                } elseif {[regexp {^timing: [^,]+, func (\S+), clk skew (\S+) ns .*, (\d+) sinks outside} \
                        $line -> line_corner skew outside]} {
                    dict set figures func $line_corner skew [list $skew $outside]
                } elseif {[regexp {^timing: [^,]+, (\S+), (\d+) slew and (\d+) capacitance violations} \
                        $line -> line_mode slew cap]} {
                    if {[dict exists $figures $line_mode electrical]} {
                        lassign [dict get $figures $line_mode electrical] old_slew old_cap
                        set slew [expr {max($slew, $old_slew)}]
                        set cap [expr {max($cap, $old_cap)}]
                    }
                    dict set figures $line_mode electrical [list $slew $cap]
                }
            }
        }
    }
    foreach mode {func shift} {
        foreach corner $::env(CORNERS) {
            foreach check {setup hold} {
                if {![dict exists $figures $mode $corner $check] || ![dict exists $figures $mode count $check]} {
                    error "eco: no $check figure for $mode at $corner in the timing of $odb"
                }
            }
        }
        if {![dict exists $figures $mode electrical]} {
            error "eco: no slew and capacitance counts for $mode in the timing of $odb"
        }
    }
    foreach corner $::env(CORNERS) {
        if {![dict exists $figures func $corner skew]} {
            error "eco: no clk skew at $corner in the timing of $odb"
        }
    }
    return $figures
}

# Endpoints below the targets and pins over their limits
# The clk sinks outside the skew windows count only while the stage
# balances the tree (balance_clock_tree, at the top); otherwise they stay in the
# table and the clock-tree check judges them. On mend-6's routed layout a
# pass that brought setup and hold above zero, but moved the 115 sinks
# below the detoured net 0.21 ns earlier at ss, was dropped on them (644
# sinks outside against 528).
proc misses {figures} {
    set count 0
    foreach mode {func shift} {
        foreach check {setup hold} {
            incr count [dict get $figures $mode count $check]
        }
        lassign [dict get $figures $mode electrical] slew cap
        incr count [expr {$slew + $cap}]
    }
    if {$::balance_clock_tree} {
        foreach corner $::env(CORNERS) {
            incr count [lindex [dict get $figures func $corner skew] 1]
        }
    }
    return $count
}

proc worst_of {figures check {modes {func shift}}} {
    set worst 1e9
    foreach mode $modes {
        foreach corner $::env(CORNERS) {
            set worst [expr {min($worst, [lindex [dict get $figures $mode $corner $check] 0])}]
        }
    }
    return $worst
}

# Log a pass's figures and add them to the stage's table
set table_file $::env(REPORTS_DIR)/5_4_eco_passes.txt

proc log_pass {pass from figures drc antennas changed long verdict} {
    set row [list $pass $from $::setup_target $::hold_target]
    set text {}
    foreach mode {func shift} {
        set values {}
        foreach check {setup hold} {
            foreach corner {slow fast} {
                lappend values [lindex [dict get $figures $mode $corner $check] 0]
            }
        }
        lassign [dict get $figures $mode electrical] slew cap
        lappend text [format "%s setup %.3f / %.3f ns, hold %.3f / %.3f ns at ss / ff, %d and %d endpoints below\
            the targets, %d slew and %d capacitance pins" $mode {*}$values \
            [dict get $figures $mode count setup] [dict get $figures $mode count hold] $slew $cap]
        if {$mode eq "func"} {
            lappend row {*}$values [dict get $figures func short setup] \
                [dict get $figures func count setup] [dict get $figures func count hold]
        } else {
            lappend row {*}$values
        }
    }
    lassign [dict get $figures func slow skew] skew_slow outside_slow
    lassign [dict get $figures func fast skew] skew_fast outside_fast
    lappend text [format "clk skew %.3f / %.3f ns at ss / ff, %d and %d sinks outside the windows" \
        $skew_slow $skew_fast $outside_slow $outside_fast]
    puts "eco: pass $pass, [join $text {; }]; $drc routing violations, $antennas antenna nets,\
        $long long reroutes"
    lappend row {*}[dict get $figures func electrical] {*}[dict get $figures shift electrical] \
        $skew_slow $skew_fast $outside_slow $outside_fast $drc $antennas $changed $long [misses $figures] $verdict
    set table [open $::table_file a]
    puts $table [join $row \t]
    close $table
}

if {![info exists ::env(ECO_PASS)]} {

    # Run the passes from copies of the scripts
    # OpenROAD reads a sourced script as it runs it, so an edit to the
    # checkout during the stage would reach the passes half way through.
    set script_dir $::env(OBJECTS_DIR)/eco
    file mkdir $script_dir
    file copy -force $flow_dir/eco.tcl $flow_dir/eco_timing.tcl $flow_dir/repair_cells.tcl \
        $flow_dir/clock_skew.tcl $script_dir
    set flow_dir $script_dir

    # Start the table of passes
    set table [open $table_file w]
    puts $table [join {pass from setup_target hold_target \
        setup_ss setup_ff hold_ss hold_ff setup_short setup_endpoints hold_endpoints \
        shift_setup_ss shift_setup_ff shift_hold_ss shift_hold_ff \
        slew cap shift_slew shift_cap skew_ss skew_ff skew_outside_ss skew_outside_ff \
        drc antennas changed long_reroutes misses verdict} \t]
    close $table

    # Time the routed layout
    puts "eco: setup target $setup_target ns, hold target $hold_target ns"
    set best 0
    set best_odb 5_3_fillcell.odb
    set best_figures [time_routed $best_odb 5_4_eco_pass0 "routed"]
    log_pass 0 - $best_figures 0 0 0 0 routed

    # Start with no cell held at its size
    set keep_file $script_dir/keep_cells.txt
    close [open $keep_file w]

    # Repair, route and time again until nothing misses the targets
    # A pass that leaves a routing or antenna violation, reroutes a net on
    # a near-critical path much longer, falls further below the hold target
    # or more than 20 ps further below the setup target, or adds misses is
    # dropped, and the next pass starts again from the best one. A dropped
    # pass is repeated only when it named cells to hold at their size;
    # otherwise the same repairs would come back.
    # A pass dropped on its count of misses alone, with fewer endpoints
    # below the targets than the best pass and more pins over the slew or
    # capacitance limit, is followed once: the next pass starts from it and
    # is judged against the best. Such pins are on nets that the pass made
    # and that only its detailed routing shows: on mend-6's routed layout
    # pass 1 brought setup and hold above zero, but 94 hold buffers, placed
    # on estimates, drove three nets that came back routed long (one buffer
    # at 1.72 ns, one net of 0.1135 pF between pins 44 um apart), and was
    # dropped on 30 misses against 25. The next pass reads them from the
    # extraction and sizes or buffers their drivers.
    set pass 0
    set from $best
    set from_odb $best_odb
    set followed 0
    while {[misses $best_figures] > 0 && $pass < $::env(ECO_MAX_PASSES)} {
        incr pass
        set odb 5_4_eco_pass$pass.odb
        set text [openroad_session $flow_dir/eco.tcl $::env(LOG_DIR)/5_4_eco_pass$pass.log \
            ECO_PASS=$pass ECO_INPUT=$from_odb ECO_SPEF=$::env(RESULTS_DIR)/5_4_eco_pass$from \
            ECO_OUTPUT=$odb ECO_KEEP=$keep_file]
        if {![regexp -line {^eco: pass \d+ routed, (\d+) routing violations, (\d+) antenna nets, (\d+) open nets, (\d+) cells changed, (\d+) long reroutes, (\d+) cells held$} \
                $text -> drc antennas open changed long held]} {
            error "eco: pass $pass ended without its routing figures"
        }

        # End the loop on a pass that changed nothing
        # Its timing would repeat the best pass's.
        if {$changed == 0} {
            puts "eco: pass $pass changed no cell, pass $best stays"
            break
        }
        set figures [time_routed $odb 5_4_eco_pass$pass "pass $pass"]

        set best_setup [lindex [dict get $best_figures func slow setup] 0]
        set setup [lindex [dict get $figures func slow setup] 0]
        set reasons {}
        if {$drc > 0 || $antennas > 0 || $open > 0} {
            lappend reasons "$drc routing violations, $antennas antenna nets, $open open nets"
        }
        if {$long > 0} {
            lappend reasons "$long nets within $::env(ECO_REROUTE_WINDOW) ns of the setup target rerouted longer"
        }
        if {[worst_of $figures hold] < min($hold_target, [worst_of $best_figures hold])} {
            lappend reasons [format "hold %.3f ns, below the target and pass %d's %.3f ns" \
                [worst_of $figures hold] $best [worst_of $best_figures hold]]
        }
        if {$setup < min($setup_target, $best_setup - 0.02)} {
            lappend reasons [format "setup %.3f ns, below the target and more than 20 ps below pass %d's %.3f ns" \
                $setup $best $best_setup]
        }
        if {[misses $figures] > [misses $best_figures]} {
            lappend reasons "[misses $figures] misses against [misses $best_figures]"
        }
        set gain [expr {[misses $figures] < [misses $best_figures]
            || [dict get $figures func short setup] > [dict get $best_figures func short setup] + 0.01}]

        set endpoints 0
        set best_endpoints 0
        foreach mode {func shift} {
            foreach check {setup hold} {
                incr endpoints [dict get $figures $mode count $check]
                incr best_endpoints [dict get $best_figures $mode count $check]
            }
        }
        set pins_only [expr {[llength $reasons] == 1 && [misses $figures] > [misses $best_figures]
            && $endpoints < $best_endpoints}]

        if {[llength $reasons] > 0 && $pins_only && !$followed} {
            log_pass $pass $from $figures $drc $antennas $changed $long followed
            puts "eco: pass $pass dropped ([join $reasons {; }]) with $endpoints endpoints below the\
                targets against $best_endpoints, and the next pass starts from it"
            set from $pass
            set from_odb $odb
            set followed 1
        } elseif {[llength $reasons] > 0} {
            log_pass $pass $from $figures $drc $antennas $changed $long dropped
            puts "eco: pass $pass dropped ([join $reasons {; }]), back to pass $best"
            set from $best
            set from_odb $best_odb
            if {$held == 0} {
                break
            }
        } elseif {!$gain} {
            log_pass $pass $from $figures $drc $antennas $changed $long "no gain"
            puts "eco: pass $pass gains nothing over pass $best, which stays"
            break
        } else {
            log_pass $pass $from $figures $drc $antennas $changed $long kept
            puts "eco: pass $pass kept, [misses $figures] misses against [misses $best_figures]"
            set best $pass
            set best_odb $odb
            set best_figures $figures
            set from $pass
            set from_odb $odb
            set followed 0
        }
    }

    # Take the best pass
    # Timing misses that it leaves go on to the sign-off run, which judges
    # them; only a pass with a routing or antenna violation is never taken.
    puts "eco: pass $best is the best of [expr {$pass + 1}] timings, [misses $best_figures] endpoints and pins miss"
    if {[misses $best_figures] > 0} {
        puts "eco: WARNING the best pass ($results/$best_odb) still misses [misses $best_figures] endpoints and pins, see $table_file"
    }
    file copy -force $results/$best_odb $results/5_4_eco.odb
    foreach corner $::env(CORNERS) {
        file copy -force $results/5_4_eco_pass${best}_$corner.spef $results/5_4_eco_$corner.spef
    }

    # End the driver here
    # The flow runs this file as OpenROAD's main script, where a return
    # outside a procedure is an error.
    exit 0
}

# One repair pass
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set pass $::env(ECO_PASS)

proc print_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: pass %d %s, setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
        $::pass $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Annotate each corner with the extraction of the input
# Nets that the repairs change are estimated from the placement. The
# resizer refuses to repair after a cell that it did not size itself has
# changed (EST-0104) until the parasitics are estimated again, so this runs
# again after every such change, always ahead of the first buffer, since
# the extraction no longer fits a net that a buffer split.
# A net that a clock buffer splits ahead of a later annotation keeps the
# placement estimate: its wires are left out of a copy of the extraction
# (spef_without), since the whole wire read back onto the driver's half
# would time the new buffer's input on the old load.
set ::split_nets {}
proc annotate {} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        set spef $::env(ECO_SPEF)_$corner.spef
        if {[llength $::split_nets] > 0} {
            set copy $::env(OBJECTS_DIR)/eco/5_4_eco_pass${::pass}_split_$corner.spef
            if {![info exists ::split_written($corner)] || $::split_written($corner) ne $::split_nets} {
                spef_without $spef $copy $::split_nets
                set ::split_written($corner) $::split_nets
            }
            set spef $copy
        }
        read_spef -corner $corner $spef
    }
}

# Copy an extraction without the named nets
# Names are compared without their escapes, which the extraction puts
# before dots and brackets and the database before brackets only. A net
# that is not found fails the stage.
proc spef_without {source target nets} {
    set wanted [dict create]
    foreach name $nets {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set in [open $source]
    set out [open $target w]
    set section ""
    set skip 0
    set indices [dict create]
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            if {$line eq "*NAME_MAP"} {
                set section map
            } elseif {[string match "*D_NET *" $line]} {
                set section nets
                set skip [dict exists $indices [lindex $line 1]]
            } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
                set bare [string map {\\ {}} $name]
                if {[dict exists $wanted $bare]} {
                    dict set indices $index 1
                    dict unset wanted $bare
                }
            }
        }
        if {!$skip} {
            puts $out $line
        }
        if {$skip && $line eq "*END"} {
            set skip 0
        }
    }
    close $in
    close $out
    if {[dict size $wanted] > 0} {
        error "eco: nets [dict keys $wanted] are not in $source"
    }
    puts "eco: [file tail $target] written without the wires of [llength $nets] split nets"
}

# Remove the fillers before the parasitics are read
# Removed after them, on a database that an earlier pass had written,
# they left the resizer's parasitics inconsistent, and repair_design
# stopped with EST-0104 in the second pass of 3e26a5b's clean run.
remove_fillers

# Read the constraints against the built tree
# Port delays count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so the extraction comes first, as in
# sign-off, and is read again after the port loads are set.
annotate
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
annotate
print_slack "extracted"

# Open the routed nets for edits
# The layer adjustments and clock layers of the routing stage give the
# incremental global route the capacities that the layout was routed with.
# They are set here, since the routing stage's hook would also create the
# clock nets' spacing rule, which the database already holds (ODB-1005).
foreach {layer share} {met1 0.4 met2 0.3 met3 0.05 met4 0.0} {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# Note every net's pins
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set pins_before [net_pins $block]

# Note every routed net's length
# The lengths are read from the database's nets, since the names of nets
# on bus bits do not match as patterns.
proc routed_lengths {nets file} {
    grt::create_wl_report_file $file 0
    suppress_message GRT 240
    foreach net $nets {
        grt::report_net_wire_length $net 0 1 0 $file
    }
    unsuppress_message GRT 240
    set lengths [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^drt: (\S+) (\S+) } $line -> name length]} {
            dict set lengths $name $length
        }
    }
    close $channel
    return $lengths
}

set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend routed $net
    }
}
set lengths_file $::env(REPORTS_DIR)/5_4_eco_pass${pass}_lengths.txt
set lengths_before [routed_lengths $routed $lengths_file]

# Lock the placed cells and note their masters, places and rows
set cells_before [dict create]
set boxes_before [dict create]
set row_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells_before [$inst getName] \
        [list [$inst getMaster] [$inst getOrigin] [$inst getOrient]]
    dict set boxes_before [$inst getName] [list [$box xMin] [$box xMax]]
    dict lappend row_cells [$box yMin] $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}

# Hold the cells whose resizes made long reroutes in an earlier pass
set held_before 0
set file [open $::env(ECO_KEEP)]
foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$name ne "" && $inst ne "NULL"} {
        $inst setDoNotTouch 1
        incr held_before
    }
}
close $file
puts "eco: $held_before cells held at their size by earlier passes"

# Free the tie cells that a neighbour abuts
# Antenna repair places its diodes without the tie cells' padding, so the
# placement check after the ECO stopped on three such tie cells beside SRAM
# pins (DPL-0033 on route-8). Legalization moves them clear; their nets are
# rerouted with the others that moved.
set tie_master sky130_fd_sc_hd__conb_1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_master} {
        set box [$inst getBBox]
        dict lappend ties_by_row [$box yMin] [list $inst [$box xMin] [$box xMax]]
    }
}
set freed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getName] eq $tie_master} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $ties_by_row [$box yMin]]} {
        continue
    }
    foreach tie [dict get $ties_by_row [$box yMin]] {
        lassign $tie tie_inst tie_left tie_right
        if {[$box xMax] > $tie_left - $site_width && [$box xMin] < $tie_right + $site_width
            && [$tie_inst getPlacementStatus] eq "LOCKED"} {
            $tie_inst setPlacementStatus PLACED
            lappend freed [$tie_inst getName]
        }
    }
}
puts "eco: [llength $freed] tie cells freed from their neighbours: $freed"

# Stronger sizes of a cell's own kind, weakest first
proc stronger_sizes {master_name} {
    set sizes {}
    if {[regexp {^(.*_)(\d+)$} $master_name -> kind drive]} {
        foreach size {1 2 3 4 6 8 12 16} {
            set cell [lindex [get_lib_cells -quiet */$kind$size] 0]
            if {$size > $drive && $cell ne ""} {
                lappend sizes $cell
            }
        }
    }
    return $sizes
}

# Where a cell of a new width fits in its own row
# A resized cell keeps its place and grows into the free sites beside it,
# to the right first. The neighbours stay where they are, at their own
# width before the pass until they are settled, and a tie cell keeps its
# one site of padding. Returns the new left edge, or "" when it does not
# fit.
proc fit_position {inst width} {
    set name [$inst getName]
    lassign [dict get $::boxes_before $name] left_edge right_edge
    set y [[$inst getBBox] yMin]
    if {![dict exists $::rows_by_y $y]} {
        return ""
    }
    set row ""
    foreach candidate [dict get $::rows_by_y $y] {
        if {[lindex $candidate 0] <= $left_edge && $right_edge <= [lindex $candidate 1]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        return ""
    }
    lassign $row left right site
    foreach other [dict get $::row_cells $y] {
        set other_name [$other getName]
        if {$other_name eq $name} {
            continue
        }
        set box [$other getBBox]
        lassign [list [$box xMin] [$box xMax]] other_left other_right
        if {[dict exists $::boxes_before $other_name] && ![dict exists $::settled $other_name]} {
            lassign [dict get $::boxes_before $other_name] other_left other_right
        }
        set pad [expr {[[$other getMaster] getName] eq $::tie_master ? $site : 0}]
        if {$other_right <= $left_edge} {
            set left [expr {max($left, $other_right + $pad)}]
        } elseif {$other_left >= $right_edge} {
            set right [expr {min($right, $other_left - $pad)}]
        }
    }
    set row_left [lindex $row 0]
    set x [expr {min($left_edge, $right - $width)}]
    set x [expr {$row_left + (($x - $row_left) / $site) * $site}]
    if {$x < $left} {
        return ""
    }
    return $x
}

# Put a resized cell at its fitted place and hold it there
proc settle {inst x} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [[$inst getBBox] yMin]
    $inst setPlacementStatus LOCKED
    dict set ::settled [$inst getName] 1
}

set settled [dict create]

# Nets with a pin over the slew or capacitance limit
proc violating_nets {report} {
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $report
    set file [open $report]
    set nets [dict create]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set net NULL
        if {[string first / $name] < 0} {
            set bterm [$::block findBTerm $name]
            if {$bterm ne "NULL"} {
                set net [$bterm getNet]
            }
        } else {
            set name [database_pin_name $name]
            set iterm [$::block findITerm $name]
            if {$iterm ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL"} {
            dict lappend nets [$net getName] $name
        } else {
            lappend ::unmatched_pins $name
        }
    }
    close $file
    if {[info exists ::unmatched_pins] && [llength $::unmatched_pins]} {
        puts "eco: [llength $::unmatched_pins] pins over the limits not found in the database: [join $::unmatched_pins]"
        unset ::unmatched_pins
    }
    return $nets
}

# The database's name of a pin that the timer reports
# The timer prints an instance's bus brackets bare, while the database keeps
# them escaped (g_bank\[3\].u_bank.u_sram.u_macro). Looked up bare, such a
# pin was not found, and its net was never repaired: the release-1.3
# attempt kept g_bank[3].u_bank.u_sram.u_macro/din0[14] at 0.764 ns of
# slew against 0.75 through all three passes of this stage.
proc database_pin_name {name} {
    if {[$::block findITerm $name] ne "NULL"} {
        return $name
    }
    set slash [string last / $name]
    set inst [string range $name 0 [expr {$slash - 1}]]
    set escaped [regsub -all {\\?([][])} $inst {\\\1}]
    return "$escaped/[string range $name [expr {$slash + 1}] end]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Halfway from a driver to the mean place of its loads, in um
proc halfway {driver loads} {
    set box [$driver getBBox]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        set load_box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$load_box xMin]}]
        set sum_y [expr {$sum_y + [$load_box yMin]}]
    }
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + $sum_x / [llength $loads]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + $sum_y / [llength $loads]) / 2.0 / $dbu}]]
}

proc net_clean {name} {
    set report $::env(REPORTS_DIR)/5_4_eco_pass$::pass.net.rpt
    report_check_types -max_slew -max_capacitance -violators -net [get_nets $name] > $report
    set file [open $report]
    set text [read $file]
    close $file
    file delete $report
    return [expr {[string first VIOLATED $text] < 0}]
}

# Balance the clk tree on the routed wires
# Routing moves the sinks against the global routes that the trim balanced
# them on: on the release 1.3 attempt from 0.33 ns earlier to 0.15 ns later
# at ss, by the region's wiring, so that the routed tree spread 0.703 ns at
# ss against 0.520 ns on the global routes. Clock and delay buffers whose
# sinks all lie at one end are resized in place on the extraction
# (flow/clock_skew.tcl). The tree's delay buffers first take the lightest
# drive that keeps their sinks in place.
# Both steps are off. On mend-6's routed layout they made 1,740 of the
# 1,785 delay buffers lighter and resized 44 nodes; the pass was timed at
# +0.050 ns of hold on the extraction, since a swapped cell keeps its
# nets' extracted wires, but its rerouted clock nets came back at -0.190 ns
# at ss, with 0.893 ns of skew against the routed tree's 0.722 ns, and the
# pass was dropped. Sign-off's port skew passed on the routed tree as it
# was. With balance_clock_tree set to 1 (at the top of this file), the
# pass runs them as before.
::skew_setup
if {$balance_clock_tree} {
    ::lighten_delay_buffers
    ::balance_clock_skew
} else {
    puts "eco: clk tree kept as routed, no delay buffer made lighter and no node resized for skew"
}

# Size the clock drivers whose sinks are slow
# Sign-off's 150 ps bar on the clock pins at typical came at about 0.247 ns
# at ss on mend-6's routed leaves (u_xbar.spare_clk: 0.263 ns at ss and
# 159.8 ps at typical), so 0.24 ns at ss stands for it. A leaf driver whose
# routed net exceeds it, or any clock driver with a pin over the slew limit,
# takes the next drive of its own kind that fits in place, and hold is
# repaired after it, since the stronger driver clocks its sinks earlier.
set clock_slew_limit 0.24
set over [violating_nets $::env(REPORTS_DIR)/5_4_eco_pass${pass}_slew.rpt]
# The register clock pins are matched by the timer's names, in which the
# database's escaped bus brackets (u_xbar.spare_word\[16\]) are bare, so
# that a leaf net of bus registers is seen as one.
# A driver that has no stronger size, such as the largest clock gate or a
# clkbuf_16 on a long wire, hands its net's slow pins to a clkbuf_16:
# halfway from the driver to those pins (on a leaf net, every sink), as
# for the signal nets below, since the wire then sets the slew. The new
# net is a clock net, routed on the clock layers.
set clock_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set clock_buffer [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_16] 0]
set clock_sized 0
set clock_buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    set leaf 0
    set leaf_worst 0.0
    set worst 0.0
    set slow_pins {}
    set inputs {}
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![$iterm isOutputSignal] && $pin ne ""} {
            lappend inputs $iterm $pin
            set slew [get_property $pin slew_max]
            if {[dict exists $clock_pins [get_full_name $pin]]} {
                set leaf 1
                set leaf_worst [expr {max($leaf_worst, $slew)}]
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    set name [$net getName]
    set slow [expr {($leaf && $leaf_worst > $clock_slew_limit) || [dict exists $over $name]}]
    if {$driver eq "" || !$slow} {
        continue
    }
    set master [[$driver getMaster] getName]
    set stronger ""
    foreach cell [stronger_sizes $master] {
        set x [fit_position $driver [[$::db findMaster [get_name $cell]] getWidth]]
        if {$x ne ""} {
            set stronger $cell
            break
        }
    }
    if {$stronger ne ""} {
        puts [format "eco: clock driver %s from %s to %s, %.3f ns at its sinks" \
            [$driver getName] $master [get_name $stronger] $worst]
        $driver swapMaster [$::db findMaster [get_name $stronger]]
        settle $driver $x
        incr clock_sized
        continue
    }
    set loads {}
    set load_pins {}
    foreach {iterm pin} $inputs {
        set full [get_full_name $pin]
        if {($leaf && $leaf_worst > $clock_slew_limit)
                || ([dict exists $over $name] && [lsearch -exact [dict get $over $name] [database_pin_name $full]] >= 0)} {
            lappend loads $iterm
            lappend load_pins $pin
        }
    }
    if {[llength $loads] == 0} {
        puts [format "eco: clock driver %s (%s) has %.3f ns at its sinks, no stronger size that fits and no slow pin found" \
            [$driver getName] $master $worst]
        continue
    }
    lassign [halfway $driver $loads] x y
    incr clock_buffered
    insert_buffer -load_pins $load_pins -buffer_cell $clock_buffer -location [list $x $y] \
        -buffer_name eco${pass}_clock_$clock_buffered -net_name eco${pass}_clock_net_$clock_buffered
    [[lindex $loads 0] getNet] setSigType CLOCK
    lappend ::split_nets $name
    puts [format "eco: clock net %s of %s (%s, %.3f ns at its sinks) buffered at (%.1f, %.1f) um for %d of its pins" \
        $name [$driver getName] $master $worst $x $y [llength $loads]]
}
puts "eco: $clock_sized clock drivers sized up, $clock_buffered clock nets buffered"
if {$clock_buffered > 0} {
    annotate
}

# Size the drivers of the nets over the slew or capacitance limit
# Each driver takes the weakest stronger size of its own kind that fits in
# place and clears every pin of its net, or keeps its size.
set driver_sized 0
dict for {name pins} $over {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $driver eq "" || [$driver isDoNotTouch]
        || [$driver getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    set cell_name [$driver getName]
    set original [[$driver getMaster] getName]
    set chosen ""
    foreach cell [stronger_sizes $original] {
        set x [fit_position $driver [[$::db findMaster [get_name $cell]] getWidth]]
        if {$x eq ""} {
            continue
        }
        $driver swapMaster [$::db findMaster [get_name $cell]]
        if {[net_clean $name]} {
            set chosen $cell
            break
        }
    }
    if {$chosen eq ""} {
        if {[[$driver getMaster] getName] ne $original} {
            $driver swapMaster [$::db findMaster $original]
        }
        puts "eco: driver $cell_name ($original) of $name has no size that fits and clears [llength $pins] pins"
        continue
    }
    settle $driver $x
    puts "eco: driver $cell_name of $name from $original to [get_name $chosen]"
    incr driver_sized
}
puts "eco: $driver_sized drivers sized up for slew and capacitance"

annotate
print_slack "after sizing for slew and capacitance"

# Repair setup by sizing
# Buffers that setup repair adds are timed on placement estimates, and once
# routed their nets are slower: on route-7 such repair took setup at ss
# from -1.41 to -2.32 ns, and on route-11 the buffering pass lost 0.12 ns.
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
::without_delay_buffers {
    repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
}
print_slack "after setup repair"

# Fit the resized cells in place
# A size that does not fit beside the cell gives way to the strongest of
# its kind between the old size and it that does, or to the old size.
proc fit_resized {masters_before} {
    set refused {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            continue
        }
        set original [dict get $masters_before $name]
        set chosen [[$inst getMaster] getName]
        if {$chosen eq $original} {
            continue
        }
        set sizes {}
        foreach cell [stronger_sizes $original] {
            if {[get_name $cell] eq $chosen} {
                break
            }
            set sizes [linsert $sizes 0 [get_name $cell]]
        }
        set placed 0
        foreach size [list $chosen {*}$sizes] {
            set x [fit_position $inst [[$::db findMaster $size] getWidth]]
            if {$x ne ""} {
                if {$size ne $chosen} {
                    $inst swapMaster [$::db findMaster $size]
                    puts "eco: $name takes $size instead of $chosen, which does not fit"
                    lappend refused $name
                }
                settle $inst $x
                set placed 1
                break
            }
        }
        if {!$placed} {
            $inst swapMaster [$::db findMaster $original]
            settle $inst [fit_position $inst [[$inst getMaster] getWidth]]
            puts "eco: $name stays $original, since $chosen does not fit"
            lappend refused $name
        }
    }
    return $refused
}

set refused [fit_resized $masters_before]
puts "eco: [llength $refused] resizes of setup repair refused or reduced to fit"
annotate
print_slack "after fitting"

# Repair setup again around the refused cells
# The cells whose larger size did not fit keep the size they have, so the
# repair looks for other cells on the same paths.
if {[llength $refused] > 0} {
    foreach name $refused {
        [$block findInst $name] setDoNotTouch 1
    }
    dict for {name master} $masters_before {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set masters_before $name [[$inst getMaster] getName]
        }
    }
    ::without_delay_buffers {
        repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -verbose
    }
    set again [fit_resized $masters_before]
    puts "eco: [llength $again] resizes of the second setup repair refused or reduced to fit"
    foreach name $refused {
        [$block findInst $name] setDoNotTouch 0
    }
    annotate
    print_slack "after the second setup repair"
}

# Buffer the nets that sizing leaves over the slew or capacitance limit
# Repair skips the nets of inputs under case analysis (test_mode, 1.04 ns
# on route-9), and no size clears a long or detoured wire. A buf_16 takes
# over the loads: at the pin for an input's net, otherwise halfway from the
# driver to the loads that are over (or to every load, when only the
# driver's own pin is over), since the wire then sets the slew.
set over [violating_nets $::env(REPORTS_DIR)/5_4_eco_pass${pass}_slew_sized.rpt]
set net_buffer [lindex [get_lib_cells */sky130_fd_sc_hd__buf_16] 0]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
set kept 0
dict for {name pins} $over {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
        puts "eco: [$net getSigType] net $name left over the limit at [join $pins]"
        continue
    }

    # Leave the kept nets, the SRAM outputs' nets to their buffers
    if {[$net isDoNotTouch]} {
        incr kept
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        incr buffered
        set box [[lindex [$net getBTerms] 0] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        insert_buffer -net [get_nets $name] -buffer_cell $net_buffer -location $location \
            -buffer_name eco${pass}_slew_$buffered -net_name eco${pass}_slew_net_$buffered
        puts "eco: $name buffered at its input pin"
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isOutputSignal] && [lsearch -exact $pins $pin] >= 0} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set load_pins {}
    foreach iterm $loads {
        lappend load_pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength [join $load_pins]] < [llength $loads]} {
        puts "eco: $name left over the limit, its loads are not found by name"
        continue
    }
    lassign [halfway $driver $loads] x y
    incr buffered
    insert_buffer -load_pins $load_pins -buffer_cell $net_buffer -location [list $x $y] \
        -buffer_name eco${pass}_slew_$buffered -net_name eco${pass}_slew_net_$buffered
    puts [format "eco: %s buffered at (%.1f, %.1f) um for %d of its loads" $name $x $y [llength $loads]]
}
puts "eco: $buffered nets over the limits buffered, $kept kept nets left"
print_slack "after buffers"

# Repair hold at both corners
# The margin is the flow's, or the hold target where that is larger.
set hold_margin [expr {max($::env(HOLD_SLACK_MARGIN), $hold_target)}]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Mend the hold endpoints that repair left
# Each gets a delay cell ahead of its pin where the setup slack there can
# take the cell's delay.
set delay_cell [lindex [get_lib_cells */sky130_fd_sc_hd__dlygate4sd1_1] 0]
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_target + 1.0} {
        puts "eco: hold miss at $name left as it is"
        continue
    }
    incr mended
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
        -buffer_name eco${pass}_hold_$mended -net_name eco${pass}_hold_net_$mended
}
puts "eco: $mended hold endpoints mended with a delay cell"
puts "eco: [llength [fit_resized $masters_before]] resizes of hold repair refused or reduced to fit"
print_slack "after hold repair"

# Place the new cells only
# The resized cells are already settled and held where they fit.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr changed
        $inst setPlacementStatus PLACED
    } elseif {[lindex [dict get $cells_before $name] 0] ne [$inst getMaster]} {
        incr changed
    }
}
puts "eco: $changed cells new or resized"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source_step_tcl PRE DETAIL_PLACE
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
# Each net's setup slack is noted first.
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [$inst getMaster] [$inst getOrigin] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
set torn {}
dict for {name pins} [net_pins $block] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $moved [lindex $pin 0]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        lappend torn $name
    }
}

set net_slack [dict create]
foreach name $torn {
    set slack -
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set slack [get_property $pin slack_max]
            }
        }
    }
    dict set net_slack $name $slack
}
foreach name $torn {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $moved] cells moved, [llength $torn] nets to route"

# Route the changed nets globally
# The routed layout fills parts of the global grid beyond the incremental
# router's capacity (GRT-0116), so the detailed router judges them.
global_route -end_incremental -allow_congestion

# Route in detail with the routing stage's settings
source_step_tcl PRE DETAIL_ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_pass${pass}_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5

# Make congested guides plain again before each detailed route
# On the routed layout the global grid reads as overfilled, so the global
# router marks the guides of nets that it routes there as congested, and
# the detailed router refuses them (DRT-0352). It judges them instead.
proc route_in_detail {block route_args} {
    set marked {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend marked $net $guide
            }
        }
    }
    foreach {net guide} $marked {
        set plain [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $plain setIsJumper [$guide isJumper]
        $plain setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
    }
    puts "eco: [expr {[llength $marked] / 2}] congested guides made plain"
    detailed_route {*}$route_args
}

route_in_detail $block $route_args

# Repair antennas until none is left
set round 0
while {[check_antennas] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    incr round
    puts "eco: antenna round $round"
    repair_antennas
    route_in_detail $block $route_args
}

# Compare the rerouted nets' lengths with their lengths before
# A resize in place moves no pin by more than a few sites, so a rerouted
# net should come back about as long as it was. A net whose driver is
# within the reroute window of the setup target and that grew by more than
# the ratio and the extra length drops the pass, and the cells that the
# pass changed on it keep their size in the passes after it.
set rerouted {}
foreach name $torn {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend rerouted $net
    }
}
set lengths_after [routed_lengths $rerouted $lengths_file]
set window [expr {$setup_target + $::env(ECO_REROUTE_WINDOW)}]
set long 0
set hold_cells {}
puts "eco: pass $pass rerouted nets"
puts [format "%-40s %10s %10s %9s" net "before um" "after um" "slack ns"]
foreach name $torn {
    set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : "-"}]
    set after [expr {[dict exists $lengths_after $name] ? [dict get $lengths_after $name] : "-"}]
    set slack [dict get $net_slack $name]
    set mark ""
    if {[string is double -strict $before] && [string is double -strict $after]
        && [string is double -strict $slack] && $slack < $window
        && $after > $before * $::env(ECO_REROUTE_RATIO) && $after - $before > $::env(ECO_REROUTE_EXTRA)} {
        set mark long
        incr long
        foreach iterm [[$block findNet $name] getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[dict exists $cells_before $inst_name] && [dict exists $moved $inst_name]} {
                lappend hold_cells $inst_name
            }
        }
    }
    if {![string is double -strict $slack]} {
        set slack -
    }
    puts [format "%-40s %10s %10s %9s %s" $name $before $after \
        [expr {$slack eq "-" ? "-" : [format %.3f $slack]}] $mark]
}
set hold_cells [lsort -unique $hold_cells]
set file [open $::env(ECO_KEEP) a]
foreach name $hold_cells {
    puts $file $name
}
close $file
puts "eco: $long rerouted nets within $window ns of setup came back longer than\
    $::env(ECO_REROUTE_RATIO) times and $::env(ECO_REROUTE_EXTRA) um over their length,\
    [llength $hold_cells] cells held from now on"

# Fill, connect the supplies and write the pass
# A pass that leaves a violation is written too, and the loop drops it.
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_pass${pass}_antennas.log]
set open [expr {![design_is_routed]}]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
puts "eco: pass $pass routed, $violations routing violations, $antennas antenna nets, $open open nets,\
    $changed cells changed, $long long reroutes, [llength $hold_cells] cells held"
