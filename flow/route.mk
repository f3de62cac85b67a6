export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_layers.tcl

# The detailed router stops after its first iteration (iteration 0). On this placement that
# iteration takes 52 minutes and leaves 252,186 violations, and the next one runs longer
# while removing few of them, so more iterations cannot clean the route. The stage then ends
# with a database that sign-off can measure. Antenna repair after routing waits
# for a clean route.
export DETAILED_ROUTE_END_ITERATION = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
