# Timing of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) 5_1_grt.sdc

# Read the constraints against the built tree
# Port delays count from the mean clock arrival, which the SDC computes
# only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires for each corner
# The kit's max rules give the slow corner and its min rules the fast one,
# with the cut resistances of the flow's layer parasitics.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    set spef [file rootname $::env(TIMING_SPEF)]_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
}
file delete $::env(DESIGN_NAME).totCap

# Report slack by corner and the electrical checks
set label $::env(TIMING_LABEL)
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
        puts [format "timing: %s, %s %s, WNS %.3f ns, TNS %.2f ns" $label $corner $check $worst $total]
    }
}
puts [format "timing: %s, %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set report $::env(REPORTS_DIR)/5_4_eco_$::env(TIMING_STEM).rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -violators -max_count 50 >> $report
