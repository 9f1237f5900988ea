# After global routing

# Report antennas without repair
# The SRAM inputs carry gate area only in the flow's copy of their LEF, so
# the check sees them. Repair (repair_antennas -iterations 5 -ratio_margin 30)
# reroutes each round incrementally, and on the congested first pass one
# round ran over 15 minutes on one thread without ending, so it is left out
# until global routing converges.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
