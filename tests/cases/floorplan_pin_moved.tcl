# Moves hv_out_data[100] one pin pitch (0.448 um) east along the north edge.
read_db $::env(ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm {hv_out_data[100]}]
if {$bterm eq "NULL"} {
  puts stderr "floorplan_pin_moved: hv_out_data\[100\] not found"
  exit 1
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set dbu [$block getDefUnits]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + 0.448}]
place_pin -pin_name {hv_out_data[100]} -layer M7 -location [list $x [expr {double([$box yMax]) / $dbu}]] -force_to_die_boundary
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
