# ECO stage on the routed layout, third session: routing
# Routes again the nets whose wires the second session (flow/eco.tcl) removed, places fill,
# writes 5_4_eco.odb, and extracts it for the closing summary.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_4_eco_repaired.odb
set block [ord::get_db_block]

# The detailed router can stop in its first iteration with DRT-1231, a pin without an
# access point, on a net that was not to be routed again (run a17: the scan-enable pin of
# pipeline.xb_data[68], beside new cells). The wires of each such pin's net are then removed
# as well, and the router runs again, five times at most.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set output $::env(RESULTS_DIR)/5_4_eco_route_$attempt.txt
    if {![catch {tee -file $output [list detailed_route {*}$route_args]} message]} {
      return
    }
    set stream [open $output]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0} {
      error "eco: detailed routing stopped: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin of DRT-1231 is not in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt: $pin has no access point; [$net getName] is routed again"
    }
  }
  error "eco: detailed routing stopped with DRT-1231 in five attempts"
}

set stream [open $::env(RESULTS_DIR)/5_4_eco_reroute.txt]
set reroute [regexp -all -inline {\S+} [read $stream]]
close $stream
puts "eco: [llength $reroute] nets to route again"

if {[llength $reroute] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  eco_detailed_route $route_args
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
