# After global routing

# Repair slew and capacitance again
# The flow's own repair ran before timing repair, its incremental routes
# and antenna repair, which left route-7 with 837 pins over the slew limit
# at global route.
estimate_parasitics -global_routing
global_route -start_incremental
::without_delay_buffers {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
puts "post_grt: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
report_worst_slack -max
report_worst_slack -min
