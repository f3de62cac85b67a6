# ECO stage on the routed layout, second session: clock leaves at TT
# The specification limits clock slew to 60 ps at TT, a corner that the flow's other
# sessions do not load. This session times the route stage's extraction at TT, with the
# kit's typical views, and writes 5_4_eco_clock_leaves.txt: for every clock leaf with a
# register clock pin over 54 ps (10% inside the limit, the margin that the repairs keep on
# signal slew), the registers that move to a copy of the leaf's driver. The repairs session
# (flow/eco.tcl) makes the copies, and the routing session routes the changed nets again.
#
# The tree step moves register clock pins only beyond a distance from their leaf's driver
# (clock_tree_split_far in flow/clock_tree.tcl), which does not bound a leaf's slew: many
# loads spread within that distance can still read over the limit. On run b13's routed
# layout this session read 65.03 ps at TT at the clock pin where sign-off read 65.05 ps.
#
# Rule: the register clock pins of such a leaf are sorted along the axis on which they
# spread most and cut in two where the two parts' summed squared distances from their own
# centres along that axis are least (two-means in one dimension): at the widest gap
# between clusters, and near the median for pins spread evenly. The part whose centre lies
# farther from the driver moves to the copy, which is placed at that centre. On run b13's
# slow leaf, whose 30 pins lie in two clusters (x = 334 to 359 um and 387 to 398 um), a cut
# at the median would have moved three pins of the driver's cluster 35 um away with the
# other cluster. Clock pins of clock gates and SRAMs, and leaves
# with fewer than two registers or a driver that is not a buffer or an inverter, are left
# as they are and named in the log.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
set ::env(CORNERS) typ
set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
eco_load 5_3_fillcell.odb
eco_read_spef routed
eco_constrain

set target 54.0
set block [ord::get_db_block]
set over {}
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "eco: clock pin $name is not in the timing graph"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $target} {
      dict lappend over [$net getName] [list $name $slew]
    }
  }
}
puts [format "eco: worst clock pin slew at TT on the routed extraction %.1f ps at %s;\
  %d clock nets with a pin over %.0f ps" $worst $worst_pin [dict size $over] $target]

set chosen {}
foreach name [lsort [dict keys $over]] {
  set net [$block findNet $name]
  set pins [dict get $over $name]
  set first [lindex [lsort -real -decreasing -index 1 $pins] 0]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$driver_inst eq "" || ![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]
      || [$driver_inst findITerm A] eq "NULL" || [[$driver_inst findITerm A] getNet] eq "NULL"} {
    puts "eco: clock net $name has [llength $pins] pins over the target, up to\
      [format %.1f [lindex $first 1]] ps at [lindex $first 0], and no buffer or inverter\
      driver to copy; it is left as it is"
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set box [$iterm getBBox]
    lappend sinks [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} {
    puts "eco: clock net $name has [llength $pins] pins over the target, up to\
      [format %.1f [lindex $first 1]] ps at [lindex $first 0], and fewer than two register\
      clock pins; it is left as it is"
    continue
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set best ""
  for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
    set cost 0.0
    foreach part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
      set values [lmap sink $part {expr {double([lindex $sink $axis])}}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      foreach value $values {
        set cost [expr {$cost + ($value - $mean) ** 2}]
      }
    }
    if {$best eq "" || $cost < $best} {
      set best $cost
      set half $cut
    }
  }
  set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances {}
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set count [llength $part]
    lappend distances [expr {abs($sum_x / $count - $driver_x) + abs($sum_y / $count - $driver_y)}]
  }
  set moved [lindex $parts [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]]
  lappend chosen [list $name [lmap sink $moved {lindex $sink 0}]]
  puts "eco: clock net $name, [llength $pins] pins over the target, up to\
    [format %.1f [lindex $first 1]] ps at [lindex $first 0]: [llength $moved] of\
    [llength $sinks] register clock pins move to a copy of [$driver_inst getName]"
}

set stream [open $::env(RESULTS_DIR)/5_4_eco_clock_leaves.txt w]
foreach leaf $chosen {
  puts $stream $leaf
}
close $stream
puts "eco: [llength $chosen] clock leaves to divide"
