# setup repair before legalization
# The stock flow repairs setup only after the clock tree, so placed timing would be
# judged on the unrepaired netlist. Clocks are still ideal here.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
report_worst_slack -max
report_tns
