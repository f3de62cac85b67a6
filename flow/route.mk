export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_layers.tcl

# Antenna repair after routing waits for a clean route. The kit has no antenna rules, so
# check_antennas has nothing to report either way.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The detailed router stops after 14 iterations. In run a16 the count fell to 60 by
# iteration 10, iteration 11 cleared none, and the stubborn-tile iterations from 12 on took
# over 30 minutes each. What is left after 14 goes to the ECO stage, which reroutes the nets
# under each marker.
export DETAILED_ROUTE_END_ITERATION = 14

# The router's violations are written after every iteration, so that the first
# iteration's can be mapped against the placement. The other arguments are those that the
# stock script gives this platform.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1
