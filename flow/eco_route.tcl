# ECO stage on the routed layout, third session: routing
# Routes again the nets whose wires the second session (flow/eco.tcl) removed, places fill,
# writes 5_4_eco.odb, and extracts it for the closing summary.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_4_eco_repaired.odb
set block [ord::get_db_block]

# The detailed router can stop in its first iteration with DRT-1231, a pin without an
# access point, on a net that was not to be routed again. In run a17 the pins were the scan
# inputs of untouched flops beside new cells, and removing each such net's wires met
# another one in each of three attempts; in run a18, with the nets of every cell beside a
# changed one routed again too, attempts 1 to 3 stopped on three more scan pins
# (pipeline.cm_data[276] SE, a miss-mask register's SI, pipeline.rs_data[268] SE, which
# run a17 had met too). After the first such stop, every signal and clock net therefore
# loses its wires and the whole layout is routed again from its global routes, as a route
# stage does. This fallback has not yet run on the full design.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set output $::env(RESULTS_DIR)/5_4_eco_route_$attempt.txt
    if {![catch {tee -file $output [list detailed_route {*}$route_args]} message]} {
      return
    }
    set stream [open $output]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0 || $attempt == 2} {
      error "eco: detailed routing stopped in attempt $attempt: $message"
    }
    foreach {match pin} $pins {
      puts "eco: attempt $attempt: $pin has no access point"
    }
    set nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
    puts "eco: the wires of all $nets routed nets removed; the layout is routed again"
  }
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
