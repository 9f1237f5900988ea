# After the clock tree

source [file join [file dirname [info script]] tie_padding.tcl]

# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival at the registers, as
# sign-off counts them. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
