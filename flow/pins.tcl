# Every pin is placed at revision A's coordinates, from revision A's length, so that a
# shorter revision keeps its north, south and west pins exactly. East pins move with the
# east edge and keep their heights.
set length_a $::env(MAU_LENGTH_A)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]

proc track {origin pitch x} {
  return [format %.3f [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]]
}

# header vector, south and north edges
# Container c owns a column 0.9 * 0.95 L / 32 wide, so that the north and south pins stay
# in the west 90% of revision B's edge as well as revision A's. Bit i of its input on the
# south edge and bit i of its output on the north edge share one x, so that stacked stages
# abut. M7 power straps run along the column boundaries, between the pin groups.
set column_width [expr {0.9 * 0.95 * $length_a / 32}]
set data_pitch 0.448
for {set container 0} {$container < 32} {incr container} {
  set center [expr {($container + 0.5) * $column_width}]
  for {set i 0} {$i < 16} {incr i} {
    set bit [expr {16 * $container + $i}]
    set x [track 0.016 0.064 [expr {$center + ($i - 7.5) * $data_pitch}]]
    place_pin -pin_name "hv_in_data\[$bit\]" -layer M7 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "hv_out_data\[$bit\]" -layer M7 -location [list $x $die_top] -force_to_die_boundary
  }
}

# The handshake pins sit at the column boundary nearest the middle, on either side of its
# power straps.
set middle [expr {18 * $column_width}]
set valid_x [track 0.016 0.064 [expr {$middle - 2.0}]]
set ready_x [track 0.016 0.064 [expr {$middle + 2.0}]]
place_pin -pin_name hv_in_valid -layer M7 -location [list $valid_x 0] -force_to_die_boundary
place_pin -pin_name hv_out_valid -layer M7 -location [list $valid_x $die_top] -force_to_die_boundary
place_pin -pin_name hv_in_ready -layer M7 -location [list $ready_x 0] -force_to_die_boundary
place_pin -pin_name hv_out_ready -layer M7 -location [list $ready_x $die_top] -force_to_die_boundary

# west edge
# The clock enters at the middle of the edge. The register port and scan pins run
# downwards from it, below the macro row.
set side_pitch 0.384
set clock_y [track 0.012 0.048 [expr {$die_top / 2}]]
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$clock_y + 1.152}]] -force_to_die_boundary
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name rp_clk -layer M4 -location [list 0 [expr {$clock_y - 1.152}]] -force_to_die_boundary

set west {rp_rst_n rp_req rp_write}
for {set i 15} {$i >= 0} {incr i -1} { lappend west "rp_addr\[$i\]" }
for {set i 31} {$i >= 0} {incr i -1} { lappend west "rp_wdata\[$i\]" }
lappend west rp_ack
for {set i 31} {$i >= 0} {incr i -1} { lappend west "rp_rdata\[$i\]" }
lappend west scan_en
for {set i 0} {$i < 16} {incr i} { lappend west "scan_in\[$i\]" }
for {set i 0} {$i < 16} {incr i} { lappend west "scan_out\[$i\]" }

set y [expr {$clock_y - 2.304}]
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location [list 0 [format %.3f $y]] -force_to_die_boundary
  set y [expr {$y - $side_pitch}]
}

# east edge
# Counter lanes, valid, index and byte count of lane 0 above those of lane 1.
set east {}
foreach lane {cnt0 cnt1} {
  lappend east ${lane}_valid
  for {set i 15} {$i >= 0} {incr i -1} { lappend east "${lane}_index\[$i\]" }
  for {set i 13} {$i >= 0} {incr i -1} { lappend east "${lane}_bytes\[$i\]" }
}

set y [expr {$clock_y + 8.0}]
foreach pin $east {
  place_pin -pin_name $pin -layer M4 -location [list $die_right [format %.3f $y]] -force_to_die_boundary
  set y [expr {$y - $side_pitch}]
}
