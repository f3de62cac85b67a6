# Moves exact-match bank 5 down by 10 um, off the north core edge and into its row halo.
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst {pipeline.match\[5\].bank.sram.macro}]
if {$inst eq "NULL"} {
  puts stderr "floorplan_macro_moved: exact-match bank 5 not found"
  exit 1
}
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] - 10 * [$block getDefUnits]}]
$inst setPlacementStatus FIRM
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
