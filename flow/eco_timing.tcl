# Timing of a routed database

# Read the cells of each corner and the layout
set corners $::env(CORNERS)
if {[info exists ::env(TIMING_CORNERS)]} {
    set corners $::env(TIMING_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)

# Extract the routed wires for each corner, or read the extraction
# The kit's max rules give the slow corner, its min rules the fast one and
# its nominal rules the typical one, with the cut resistances of the flow's
# layer parasitics.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules {slow max fast min typical nom}
set cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
if {$::env(TIMING_EXTRACT)} {
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    foreach corner $corners {
        puts "timing: extracting the $corner corner"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $rules $corner].calibre
        write_spef $::env(TIMING_SPEF)_$corner.spef
    }
    file delete $::env(DESIGN_NAME).totCap
}
foreach corner $corners {
    read_spef -corner $corner $::env(TIMING_SPEF)_$corner.spef
}

# Read the mode's constraints against the built tree
# Port delays count from the register nearest the mean clock arrival, which
# the SDC picks when it is read, so the extraction is read first, as in
# sign-off, and again after the port loads are set. Read before it, the SDC
# picked a register 0.19 ns earlier than sign-off's on release 1.1, and
# port paths read up to 0.21 ns apart. The functional mode is timed as
# sign-off reads it, with scan_en held low, and the shift mode covers the
# scan paths.
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc [file dirname $::env(CONSTRAINTS_SDC)]/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(TIMING_SPEF)_$corner.spef
}

# Report slack by corner and the electrical checks
# The endpoint counts take every corner of the session together.
set label $::env(TIMING_LABEL)
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
        puts [format "timing: %s, %s %s %s, WNS %.3f ns, TNS %.2f ns" $label $mode $corner $check $worst $total]
    }
}

# Count the endpoints below the stage's targets
# Each endpoint counts once, at its worst corner.
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set setup_count 0
set hold_count 0
set setup_short 0.0
set hold_short 0.0
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_target} {
        incr setup_count
        set setup_short [expr {$setup_short + $setup - $setup_target}]
    }
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < $hold_target} {
        incr hold_count
        set hold_short [expr {$hold_short + $hold - $hold_target}]
    }
}
puts [format "timing: %s, %s, %d setup and %d hold endpoints below the targets, %.2f and %.2f ns short" \
    $label $mode $setup_count $hold_count $setup_short $hold_short]
puts [format "timing: %s, %s, %d slew and %d capacitance violations" $label $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Measure the clk tree at the session's corner
# Midpoints of early and late arrival over the registers and the SRAM clock
# pins, as the clock-tree check takes them; a sink counts as outside when
# it lies more than half the corner's skew target, less a guard, from the
# register mean.
if {$mode eq "func"} {
    set window [dict get {slow 0.24 fast 0.12 typical 0.24} [lindex $corners 0]]
    set registers [all_registers -clock clk -clock_pins -rise_clock clk]
    set macros [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] \
        -filter "name == clk0 || name == clk1"]
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set low 1e9
    set high -1e9
    set outside 0
    foreach pin [concat $registers $macros] {
        set offset [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) > $window} {
            incr outside
        }
    }
    puts [format "timing: %s, func %s, clk skew %.3f ns (%+.3f to %+.3f ns about %.3f ns), %d sinks outside %.2f ns" \
        $label [lindex $corners 0] [expr {$high - $low}] $low $high $mean $outside $window]
}

set report $::env(REPORTS_DIR)/$::env(TIMING_STEM).rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators -max_count 50 >> $report
