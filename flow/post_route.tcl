# After global routing

# Repair antennas with margin
# The SRAM inputs carry gate area only in the flow's copy of their LEF, and
# the margin covers wires that detailed routing lengthens. Each round
# reroutes incrementally, which took minutes on the congested first pass,
# so two rounds are run.
repair_antennas -iterations 2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
