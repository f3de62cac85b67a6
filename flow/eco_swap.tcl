# ECO stage on the routed layout, sixth session: threshold-voltage swaps
# The repairs of the third session (flow/eco.tcl) are timed on global routes of the nets
# that they change, and the fourth session routes those nets in detail with other lengths
# and neighbours. In run a20 setup went from +20.0 ps at the repairs to -3.9 ps on the
# extraction of the routed result (pipeline.container[21].alu.operand.operand_b[1]). The
# kit's R, L and SL flavours of a cell share every pin and obstruction shape and differ only
# in their implant layers, so a swap between them needs no routing. This session reads the
# routed result (5_4_eco.odb) with the fifth session's extraction of it
# (5_4_eco_repaired.spef), swaps flavours on the paths that still miss, checks that no
# cell moved, changed size or changed connections, and writes the list of swaps
# (5_4_eco_swaps.txt), which the seventh session (flow/eco_swap_apply.tcl) applies.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_4_eco.odb
eco_read_spef repaired
eco_constrain
set eco_flow [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

proc eco_swap_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} cell
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list $cell [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set before [eco_swap_state $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer times each net whose pins it touches from that net's global route, and stops
# on a routed database that has only the guides (RSZ-0074), so the nets are routed globally
# again with the route stage's settings, as in the third session. Every net keeps its
# extracted parasitics: the extraction is read after the estimate.
source [file join $eco_flow route_layers.tcl]
global_route
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_spef repaired
eco_summary "routed, before the swaps"

# setup: faster flavours on the failing paths
# The fifth session's extraction read run a20's miss exactly as sign-off did (-3.9 ps), so
# a margin of 5 ps is kept here.
repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose

# hold: slower flavours on the failing paths
# repair_timing moves no cell to a slower flavour for hold. Each step takes, among the cells
# on the paths of the endpoints within the margin, the one with the most setup slack at its
# output, if that slack exceeds 40 ps, and moves it one flavour slower (SL to L, L to R); a
# swap that leaves the output with less than 10 ps of setup slack is undone. Each cell is
# tried once.
proc eco_slower_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] == 0
      && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] == 0} {
    return NULL
  }
  return [[ord::get_db] findMaster $slower]
}
set hold_margin 5
set hold_swaps 0
set tried {}
# The paths are found again after every swap, and the cells on them are listed before any
# slack is read: a swap, and reading a pin's setup slack, time the design again, and a path
# found before that no longer exists (reading one stopped trial sessions with faults in
# sta::PathExpanded::expand).
for {set step 1} {$step <= 200} {incr step} {
  set outputs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max $hold_margin] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $tried [$inst getName]]} continue
      if {[eco_slower_master [$inst getMaster]] eq "NULL"} continue
      dict set outputs "[$inst getName]/[[$iterm getMTerm] getName]" $inst
    }
  }
  set best ""
  set best_slack 40.0
  dict for {output inst} $outputs {
    set slack [get_property [get_pins $output] slack_max]
    if {$slack > $best_slack} {
      set best [list $inst $output]
      set best_slack $slack
    }
  }
  if {$best eq ""} break
  lassign $best inst output
  dict set tried [$inst getName] 1
  set master [$inst getMaster]
  replace_cell [get_cells [$inst getName]] [[eco_slower_master $master] getName]
  if {[get_property [get_pins $output] slack_max] < 10.0} {
    replace_cell [get_cells [$inst getName]] [$master getName]
    continue
  }
  incr hold_swaps
}
puts "eco: hold, $hold_swaps swaps to slower flavours; [llength [find_timing_paths -path_delay min -group_path_count 50 -slack_max $hold_margin]] endpoints left within $hold_margin ps"

# Nothing but flavours may change.
set after [eco_swap_state $block]
if {[dict size $before] != [dict size $after]} {
  error "eco: the swaps changed the number of instances"
}
set flavours 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "eco: the swaps changed more than the flavour of $name"
  }
}
set swaps {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
  }
}

# The changed nets are timed again from their extraction, which holds their routed wires.
eco_read_spef repaired
puts "eco: [llength $swaps] cells changed flavour ($hold_swaps for hold)"
eco_summary "after the swaps"

# The swaps are written as a list, which the seventh session (flow/eco_swap_apply.tcl) applies
# to the routed result. This session's database is not written: run a22's session swapped
# two AND2 cells by replace_cell with the global router in incremental mode, and the five
# nets on their pins lost every wire, which sign-off's LVS found open.
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
