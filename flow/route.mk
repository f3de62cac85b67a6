export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_layers.tcl

# Antenna repair after routing waits for a clean route. The kit has no antenna rules, so
# check_antennas has nothing to report either way.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
