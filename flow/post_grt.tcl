# After global routing

# Repair slew and capacitance again
# The flow's own repair ran before timing repair, its incremental routes
# and antenna repair, which left route-7 with 837 pins over the slew limit
# at global route.
# The incremental route may leave a few GCells one track over, which the
# detailed router resolves. On route-11 its buffers left two such GCells in
# the band, and without the allowance the stage stopped (GRT-0232) after
# an hour. Each call sets the allowance anew, so both ends name it. The
# count goes to the log.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
::without_delay_buffers {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
detailed_placement
set congestion_report $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflows 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set overflows [regexp -all -line {^violation type:} [read $file]]
    close $file
}
puts "post_grt: $overflows congested GCells reported after the slew repair"
estimate_parasitics -global_routing
puts "post_grt: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
report_worst_slack -max
report_worst_slack -min
