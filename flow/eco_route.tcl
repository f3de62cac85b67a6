# ECO stage on the routed layout, fourth session: routing
# Routes again the nets whose wires the third session (flow/eco.tcl) removed, places fill
# and writes 5_4_eco.odb. The fifth session (flow/eco_report.tcl) reads it back and
# extracts it.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_4_eco_repaired.odb
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/5_4_eco_reroute.txt]
set reroute [regexp -all -inline {\S+} [read $stream]]
close $stream
puts "eco: [llength $reroute] nets to route again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# The third session removes the wires of every net that a tile edge cuts on one of its
# own pins, which caused each DRT-1231 stop of run a18's ECO. Should the router still stop
# with DRT-1231, the named pins' nets lose their wires too and routing starts again, at
# most twice.
for {set attempt 1} {1} {incr attempt} {
  set output $::env(RESULTS_DIR)/5_4_eco_route_$attempt.txt
  if {![catch {tee -file $output [list detailed_route {*}$route_args]} message]} break
  set stream [open $output]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {[llength $pins] == 0 || $attempt == 3} {
    error "eco: detailed routing stopped in attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: attempt $attempt: pin $pin is not in the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: attempt $attempt: $pin has no access point; [$net getName] is routed again"
  }
}
eco_marker_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
if {$::eco_markers > 0} {
  error "eco: the detailed router left $::eco_markers violations"
}
