# ECO stage on the routed layout, second session: repairs
# Reads the route stage's filled database and the parasitics that the first session
# (flow/eco_extract.tcl) extracted from it, and
#  1. repairs slew, capacitance, setup and hold on those parasitics;
#  2. finds every net whose cells were added, resized, moved or rewired, and every net under
#     a marker that the detailed router left, and removes their wires.
# The third session (flow/eco_route.tcl) routes those nets again, places fill, writes the
# ECO database (5_4_eco.odb) and extracts it once more.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_3_fillcell.odb
set eco_flow [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

set marker_nets [eco_marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt]

eco_read_spef routed

remove_fillers

# Placement and connections before the repairs, to find what they change. Besides adding
# and resizing cells, the resizer swaps the pins of commutative inputs, which moves a net to
# another pin of the same cell.
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set was_at {}
foreach inst [$block getInsts] {
  set was_at([$inst getName]) [eco_cell_state $inst]
}
array set had_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set had_pins([$net getName]) [eco_net_pins $net]
}

# Global routes for the resizer
# On a routed layout the resizer estimates each net that it changes from its global route,
# and the routed database holds only the guides, from which it stopped with RSZ-0074. The
# layout is therefore routed globally again with the route stage's settings (the router
# restores each routed net from its guides). Every other net keeps its extracted
# parasitics: the global-route estimate is made first and overwritten by the extraction.
source [file join $eco_flow route_layers.tcl]
global_route
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_spef routed

# Sign-off extracts the same layout again, so hold keeps a margin of 5 ps here rather than
# the 15 ps that the earlier stages keep against estimated wires.
set ::env(HOLD_SLACK_MARGIN) 5
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Cells that the repairs left alone are locked, so that legalization moves only new and
# resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was_at($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $was_at($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a new, resized or moved cell, and every net under a marker, loses its
# wires and is routed again.
set reroute $marker_nets
set changed_cells 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[info exists was_at($name)] && $was_at($name) eq [eco_cell_state $inst]} {
    continue
  }
  incr changed_cells
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}

# Neighbours of the changed cells
# Routing only the nets of the changed cells stopped in each of three attempts on run a17
# with DRT-1231 (a pin without an access point) on the scan-enable pin of an untouched
# flop, each time another one, beside a cell that the repairs had added or moved. The
# nets of every cell within two sites of a changed cell, in its row and the rows above and
# below, therefore lose their wires too.
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set bin_width [ord::microns_to_dbu 2.0]
array set cells_in_bin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    lappend cells_in_bin($row,$bin) $inst
  }
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 2 * $site_width}]
  set x1 [expr {[$box xMax] + 2 * $site_width}]
  set row [expr {[$box yMin] / $row_height}]
  for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
    for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
      if {![info exists cells_in_bin($r,$bin)]} continue
      foreach other $cells_in_bin($r,$bin) {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1} continue
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set neighbour_nets 0
dict for {name other} $neighbours {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $reroute [$net getName]]} {
      dict set reroute [$net getName] $net
      incr neighbour_nets
    }
  }
}
puts "eco: [dict size $neighbours] cells beside changed cells, $neighbour_nets more nets on them"
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $reroute $name]} continue
  if {![info exists had_pins($name)] || $had_pins($name) ne [eco_net_pins $net]} {
    dict set reroute $name $net
    incr rewired
  }
}
set removed 0
foreach name [array names was_at] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $changed_cells cells added, resized or moved, $removed removed, $rewired more nets\
  with changed pins; [dict size $reroute] nets to route again"

puts "eco: nets to route again: [lrange [dict keys $reroute] 0 49]"
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The global router restores the routed nets from their guides, which hold more of each
# edge than the wires do, and it found the 1,521 nets of run a17's ECO congested among them
# (GRT-0116). The detailed router works on the real wires, so congestion is allowed here.
global_route -end_incremental -allow_congestion

# The detailed router runs in a session of its own (flow/eco_route.tcl), from the database
# written here, so that routing can be repeated without the repairs.
set stream [open $::env(RESULTS_DIR)/5_4_eco_reroute.txt w]
puts $stream [join [dict keys $reroute] "\n"]
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
