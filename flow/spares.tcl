# spare cell groups
# Each group holds one cell of every function that a metal-only fix is likely to need,
# with all inputs on one tie-low cell and all outputs open. The groups stand on a lattice
# of diamonds over the standard-cell rows, the tiling of the Manhattan reach, and a greedy
# pass adds groups where a site is still out of reach, which covers the macro channels.
# Each group stands in two rows, centred on its point, so that every cell lies within 2 um
# of it. The lattice and the greedy pass keep 4 um inside the reach that the specification
# gives, for that spread, the sampling and the moves of legalization. Logic spares, tie cells and tie nets are dont_touch, so that no repair
# sizes, buffers or removes them. The flop is left free, since a dont_touch flop stops the
# tree builder, and its clock pin sits on the tie net, so that no tree reaches it.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_reach 20.0
set layout_reach [expr {$spare_reach - 4.0}]
set spare_masters {
  inv  INVx1_ASAP7_75t_R
  buf  BUFx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor  NOR2x1_ASAP7_75t_R
  aoi  AOI22x1_ASAP7_75t_R
  oai  OAI22x1_ASAP7_75t_R
  xor  XOR2x2_ASAP7_75t_R
  mux  AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

foreach {role name} [concat $spare_masters tie $spare_tie] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: master $name is missing"
  }
}

# rows as site intervals
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]]]
}

# Nearest row point to (x, y), or an empty list when no row is within the reach.
proc spare_snap {x y rows reach} {
  set best {}
  set best_distance $reach
  foreach row $rows {
    lassign $row left right bottom
    set snapped [expr {min(max($x, $left + 1.0), $right - 1.0)}]
    set distance [expr {abs($snapped - $x) + abs($bottom - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $snapped $bottom]
    }
  }
  return $best
}

# lattice
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centres {}
set lattice_row 0
for {set y $core_bottom} {$y < $core_top} {set y [expr {$y + $layout_reach}]} {
  set x [expr {$core_left + ($lattice_row % 2) * $layout_reach}]
  for {} {$x < $core_right + $layout_reach} {set x [expr {$x + 2 * $layout_reach}]} {
    set point [spare_snap $x $y $rows [expr {$layout_reach / 4}]]
    if {[llength $point]} {
      lappend centres $point
    }
  }
  incr lattice_row
}

# cover the rest
# Rows are sampled every micron, on every fourth row. The farthest sample gets a group of
# its own until every sample lies within the reach.
set samples {}
foreach row $rows {
  lassign $row left right bottom
  if {round(($bottom - $core_bottom) / 0.27) % 4 != 0} continue
  for {set x $left} {$x <= $right} {set x [expr {$x + 1.0}]} {
    set nearest 1e9
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set nearest [expr {min($nearest, abs($x - $centre_x) + abs($bottom - $centre_y))}]
    }
    lappend samples [list $x $bottom $left $right $nearest]
  }
}
while 1 {
  set worst 0.0
  foreach sample $samples {
    if {[lindex $sample 4] > $worst} {
      set worst [lindex $sample 4]
      lassign $sample x y left right
      set centre [list [expr {min(max($x, $left + 1.0), $right - 1.0)}] $y]
    }
  }
  if {$worst <= $layout_reach} break
  lappend centres $centre
  lassign $centre centre_x centre_y
  set updated {}
  foreach sample $samples {
    lassign $sample x y
    lappend updated [lreplace $sample 4 4 [expr {min([lindex $sample 4], abs($x - $centre_x) + abs($y - $centre_y))}]]
  }
  set samples $updated
}

# groups
set group 0
foreach centre $centres {
  lassign $centre x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {role name} $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$role]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    lappend cells $inst
  }

  # two rows about the point, for legalization to settle
  set half [expr {([llength $cells] + 1) / 2}]
  foreach row {0 1} {
    set members [lrange $cells [expr {$row * $half}] [expr {$row * $half + $half - 1}]]
    set width 0.0
    foreach inst $members {
      set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.108}]
    }
    set left [expr {$x - $width / 2}]
    set bottom [expr {$y + $row * 0.27 > $core_top - 0.27 ? $y - 0.27 : $y + $row * 0.27}]
    foreach inst $members {
      $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.108}]
    }
  }
  incr group
}
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $group groups of [expr {[llength $spare_masters] / 2 + 1}] cells, every sampled row site within $layout_reach um"
