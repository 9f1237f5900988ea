# After global routing

# Repair antennas with margin
# The SRAM inputs carry gate area only in the flow's copy of their LEF, and
# the margin covers wires that detailed routing lengthens.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
