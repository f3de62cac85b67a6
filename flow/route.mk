export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_layers.tcl

# The detailed router stops after iteration 6, so that the stage ends in a bounded time with
# a database that sign-off can measure. Its first three iterations route every area again,
# and the later ones only the areas with violations. Antenna repair after routing waits for
# a clean route.
export DETAILED_ROUTE_END_ITERATION = 6
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
