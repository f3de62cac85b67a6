# constraints with the built tree
# Port delays now count from the mean clock arrival at the registers, so the SDC is read
# again with the tree in place.
set ::clock_tree_built 1
source $::env(MAU_SDC)
estimate_parasitics -placement

# repair at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
