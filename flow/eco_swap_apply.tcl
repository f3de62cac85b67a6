# ECO stage on the routed layout, seventh session: the threshold-voltage swaps applied
# Reads the routed result (5_4_eco.odb) and the sixth session's list of swaps
# (5_4_eco_swaps.txt), and gives each listed cell its new master by the database alone
# (dbInst swapMaster), with neither the resizer nor the global router loaded. In run a22
# the sixth session's own database had lost every wire of the five nets on the pins of the
# two cells that it swapped by replace_cell, while swapMaster on the same routed database
# kept them. The session stops if a listed cell is missing or its new master is not a
# flavour of its old one, and if any net's wire came or went. It then times the result on
# the fifth session's extraction (5_4_eco_repaired.spef), whose wires are unchanged,
# without extracting, since OpenRCX rewrites the wires it reads (see eco_extract in
# flow/eco_procs.tcl), and writes 5_4_eco_swapped.odb, which the finish stage reads.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_4_eco.odb
set block [ord::get_db_block]

set list $::env(RESULTS_DIR)/5_4_eco_swaps.txt
if {![file exists $list]} {
  error "eco: the list of swaps $list is missing"
}
set stream [open $list]
set swaps [split [string trim [read $stream]] "\n"]
close $stream

proc eco_wired_nets {block} {
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  return $wired
}
set wired_before [eco_wired_nets $block]

set applied 0
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: swap of $name: no such instance"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: swap of $name: no master $master_name"
  }
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} old_cell
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} new_cell
  if {$old_cell ne $new_cell} {
    error "eco: swap of $name: $master_name is not a flavour of [[$inst getMaster] getName]"
  }
  if {![$inst swapMaster $master]} {
    error "eco: swap of $name to $master_name refused"
  }
  incr applied
}

# No wire may come or go.
set wired_after [eco_wired_nets $block]
set lost {}
dict for {name _} $wired_before {
  if {![dict exists $wired_after $name]} {
    lappend lost $name
  }
}
if {[llength $lost] > 0 || [dict size $wired_after] != [dict size $wired_before]} {
  error "eco: after the swaps [llength $lost] nets have lost their wires ([lrange $lost 0 9]),\
    [dict size $wired_before] wired nets before and [dict size $wired_after] after"
}
puts "eco: $applied swaps applied, [dict size $wired_after] nets wired before and after"

eco_read_spef repaired
eco_constrain
eco_summary "swaps applied"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_swapped.odb
