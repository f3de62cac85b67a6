# ECO stage on the routed layout, third session: routing
# Routes again the nets whose wires the second session (flow/eco.tcl) removed, places fill,
# writes 5_4_eco.odb, and extracts it for the closing summary.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_4_eco_repaired.odb
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/5_4_eco_reroute.txt]
set reroute [regexp -all -inline {\S+} [read $stream]]
close $stream
puts "eco: [llength $reroute] nets to route again"

if {[llength $reroute] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  eco_marker_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt
} else {
  puts "eco: nothing to route again"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_extract repaired
eco_summary "after the ECO"
