# outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# macros by role
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  # Bus brackets in instance names may carry escapes.
  if {[regexp {match\\?\[(\d+)\\?\]} $name -> bank]} {
    set macro(M$bank) $name
  } elseif {[regexp {action\\?\[(\d+)\\?\]} $name -> bank]} {
    set macro(A$bank) $name
  } elseif {[$master getName] eq "fakeram7_64x256"} {
    set macro(I) $name
  }
  set width([$inst getName]) [ord::dbu_to_microns [$master getWidth]]
  set height([$inst getName]) [ord::dbu_to_microns [$master getHeight]]
}
if {[array size macro] != 21} {
  error "floorplan: found [array size macro] of the 21 SRAM macros"
}

# macro row, west to east
# Each pair of banks faces one pin channel, the west bank mirrored so that its pins, all on
# one edge, face east. Action-data banks 0 to 3 end their pairs and 4 to 7 begin them,
# which keeps each within about 35 um of its four containers. The instruction memory sits
# at the middle with its own channel to the west.
set pair_channel 12.0
set memory_channel 18.0
set row {
  {M0 A0} {M1 A1} {M2 A2} {M3 A3} {M4 M5} I
  {A4 M6} {A5 M7} {A6 M8} {A7 M9} {M10 M11}
}

set used 0.0
foreach unit $row {
  if {[llength $unit] == 2} {
    set used [expr {$used + $width($macro([lindex $unit 0])) + $pair_channel + $width($macro([lindex $unit 1]))}]
  } else {
    set used [expr {$used + $memory_channel + $width($macro($unit))}]
  }
}
set gap [expr {($core_right - $core_left - $used) / ([llength $row] - 1)}]
if {$gap < 0.5} {
  error "floorplan: the macro row needs [format %.1f $used] um and the core is [format %.1f [expr {$core_right - $core_left}]] um long"
}

proc site_snap {x} {
  return [expr {round($x / 0.054) * 0.054}]
}

set x $core_left
set channels {}
foreach unit $row {
  if {[llength $unit] == 2} {
    set west $macro([lindex $unit 0])
    set east $macro([lindex $unit 1])
    place_macro -macro_name $west -location [list [site_snap $x] [expr {$core_top - $height($west)}]] -orientation MY
    set channel_left [expr {[site_snap $x] + $width($west)}]
    set channel_right [expr {$channel_left + $pair_channel}]
    place_macro -macro_name $east -location [list [site_snap $channel_right] [expr {$core_top - $height($east)}]] -orientation R0
    lappend channels [list $channel_left [expr {$core_top - max($height($west), $height($east))}] [site_snap $channel_right] $core_top]
    set x [expr {$channel_right + $width($east)}]
  } else {
    set memory $macro($unit)
    set channel_left [expr {$x - $gap}]
    set x [expr {$x + $memory_channel}]
    place_macro -macro_name $memory -location [list [site_snap $x] [expr {$core_top - $height($memory)}]] -orientation R0
    lappend channels [list $channel_left [expr {$core_top - $height($memory)}] [site_snap $x] $core_top]
    set x [expr {$x + $width($memory)}]
  }
  set x [expr {$x + $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pin channels
# The placer keeps logic out of the channels, so that the SRAM pins stay reachable. Repair
# and hold buffers may still be legalized into them next to the pins. The gaps where two
# macros turn their backs are narrower than the shortest row that the tap step keeps.
foreach channel $channels {
  create_blockage -region $channel -soft
}
