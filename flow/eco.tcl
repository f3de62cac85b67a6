# ECO stage on the routed layout, third session: repairs
# Reads the route stage's filled database and the parasitics that the first session
# (flow/eco_extract.tcl) extracted from it, divides the clock leaves that the second
# session (flow/eco_clock.tcl) chose, repairs slew, capacitance, setup and hold on those
# parasitics, and removes the wires of the nets that these changes touched. The fourth session
# (flow/eco_route.tcl) routes those nets again.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_3_fillcell.odb
set eco_flow [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

set marker_nets [eco_marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt]

eco_read_spef routed
eco_constrain

remove_fillers

# Placement and connections before the repairs, to find what they change. A cell keeps its
# wires when only its threshold voltage changed: the kit's R, L and SL cells share every
# pin and obstruction shape and differ only in their implant layers. Besides adding and
# resizing cells, the resizer swaps the pins of commutative inputs, which moves a net to
# another pin of the same cell.
proc eco_footprint {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set was_at {}
array set was_master {}
foreach inst [$block getInsts] {
  set was_at([$inst getName]) [eco_footprint $inst]
  set was_master([$inst getName]) [[$inst getMaster] getName]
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

# Sign-off extracts the same layout again, so hold keeps a margin of 10 ps here rather
# than the 15 ps that the earlier stages keep against estimated wires. With 5 ps, run a20
# left input_buffer.gen_entry[1].data[212]/SI at -1.9 ps on the stage's own extraction and
# sign-off read -6.8 ps at SS, and the rerouted nets took pipeline.xb_keys[46]/SI from
# within the margin to -4.6 ps, on a path of R cells that no later swap can slow.
# The nets that are routed again come back longer than their global routes: run b7's
# extraction after its ECO had four pins up to 9.4 ps over the 320 ps slew limit, and with
# a margin of 5% run b8 still had one at 321.4 ps at FF, so slew is repaired to 10% inside
# the Liberty limits that sign-off applies, and capacitance to 5%.
set ::env(HOLD_SLACK_MARGIN) 10
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 5
# After each repair, every net whose pins it left as they were is timed from the extraction
# again (see eco_read_spef_except in flow/eco_procs.tcl).
proc eco_changed_nets {block} {
  upvar #0 had_pins had_pins
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists had_pins($name)] || $had_pins($name) ne [eco_net_pins $net]} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  return $changed
}

# far load groups
# The resizer buffers a long net along its route from the driver, which can leave a group of
# loads far from every buffer. In run a25 a net from a BUFx16f at x = 341 um reached twelve
# loads at x = 178 to 252 um and was extracted at 326 ps there; repair_design put another
# buffer at x = 311 um, and the rerouted net read 335 ps. The loads of each net with a pin
# over the slew limit on the extraction are noted before repair_design, and where they
# still share a driver more than 40 um from their centre after it, they take a buffer of
# their own at that centre.
with_output_to_variable reported {report_check_types -max_slew -violators}
set far_groups {}
foreach line [split $reported "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $far_groups [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set far_groups [$net getName] $loads
}

repair_design_helper
eco_read_spef_except routed [eco_changed_nets $block]

set group_buffers 0
dict for {name loads} $far_groups {
  set by_net {}
  foreach load $loads {
    set iterm [$block findITerm $load]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $by_net {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) <= [ord::microns_to_dbu 40]} continue
    incr group_buffers
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
      -buffer_name eco_slew_$group_buffers -net_name eco_slew_net_$group_buffers
    puts "eco: buffer eco_slew_$group_buffers among [llength $pins] loads of $net_name, first on $name"
  }
}
puts "eco: $group_buffers buffers for far load groups"
eco_read_spef_except routed [eco_changed_nets $block]
repair_timing_helper -setup
eco_read_spef_except routed [eco_changed_nets $block]
repair_timing_helper -hold
eco_read_spef_except routed [eco_changed_nets $block]
eco_summary "repaired, before the endpoint buffers"

# hold endpoints left
# repair_timing can leave a hold endpoint that it does not mend (RSZ-0064): in run a20 the
# scan input of input_buffer.gen_entry[1].data[212] stayed at -1.7 ps after it had inserted
# seven buffers elsewhere, and sign-off read -6.8 ps there. Each endpoint still inside the
# margin gets a buffer of its own ahead of the pin, for up to three passes.
set hold_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set pin [get_property $path endpoint]
    dict set pins [get_full_name $pin] $pin
  }
  if {[dict size $pins] == 0} break
  dict for {name pin} $pins {
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL"} {
      puts "eco: hold endpoint $name is a port and keeps its slack"
      continue
    }
    incr hold_buffers
    lassign [[$load getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  }
  puts "eco: hold pass $pass, [dict size $pins] endpoints within the margin, $hold_buffers buffers so far"
}

# clock leaves
# Each leaf that the TT session (flow/eco_clock.tcl) chose gives the registers that it
# named to a copy of its driver: the same cell, fed from the driver's input net and placed
# at the centre of those registers. The copies come after the repairs, which therefore
# time the leaves as routed: made ahead of them on run b13's database, with the changed
# clock nets timed on global routes, they stopped repair_design on the global route of an
# unrelated net (RSZ-0074 on ex_data[22]), and made after the global routes had started
# and followed by a new estimate, they stopped it with EST-0104. The fifth session extracts the result
# with the copies routed, and the sixth swaps flavours on any path that then misses.
set stream [open $::env(RESULTS_DIR)/5_4_eco_clock_leaves.txt]
set clock_leaves [split [string trim [read $stream]] "\n"]
close $stream
set clock_split_nets {}
set clock_copies {}
foreach leaf $clock_leaves {
  if {$leaf eq ""} continue
  lassign $leaf name pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: clock leaf $name is not in the database"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: clock leaf $name has no driver"
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set upper [[$driver_inst findITerm A] getNet]
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco: clock pin $pin is not on leaf $name"
    }
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend iterms $iterm
  }
  set count [llength $iterms]
  set copy_name "eco_clock_[expr {[llength $clock_copies] + 1}]"
  set copy [odb::dbInst_create $block $master $copy_name]
  $copy setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
    [expr {$sum_y / $count - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  set lower [odb::dbNet_create $block "${copy_name}_net"]
  $lower setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $lower setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect $upper
  [$copy findITerm Y] connect $lower
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $lower
  }
  foreach changed [list $net $upper $lower] {
    dict set clock_split_nets [$changed getName] 1
  }
  lappend clock_copies $copy_name
  puts "eco: $count register clock pins of $name on $copy_name, a copy of [$driver_inst getName]"
}
puts "eco: [llength $clock_copies] copies of clock leaf drivers"


# Cells with their old footprint are locked, so that legalization moves only new and
# resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was_at($name)] && [$inst getPlacementStatus] eq "PLACED"
      && $was_at($name) eq [eco_footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed cells and nets
set reroute $marker_nets
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[info exists was_at($name)] && $was_at($name) eq [eco_footprint $inst]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists had_pins($name)] || $had_pins($name) ne [eco_net_pins $net]} {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_split_nets $name]} {
      error "eco: the repairs changed the pins of clock net $name"
    }
    if {![dict exists $reroute $name]} {
      dict set reroute $name $net
      incr rewired
    }
  }
}
set removed 0
foreach name [array names was_at] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Apart from the copies of clock leaf drivers, the clock nets keep their drivers and loads:
# the SRAMs' clock pins are 20 ps ahead of the registers, and hold repair would otherwise
# read a different lead than the tree built.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was_master($name)] && $was_master($name) eq [[$inst getMaster] getName]} continue
  if {$name in $clock_copies} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      error "eco: the repairs changed [$inst getName], which drives clock net [$net getName]"
    }
  }
}

set seam_nets 0
dict for {name net} [eco_seam_nets $block] {
  if {![dict exists $reroute $name]} {
    dict set reroute $name $net
    incr seam_nets
  }
}
puts "eco: $changed_cells cells added, resized or moved, $removed removed, $rewired more nets\
  with changed pins, $seam_nets more nets cut on their own pins; [dict size $reroute] nets\
  to route again"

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
