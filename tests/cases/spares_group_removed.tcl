# Removes the spare group nearest the south-west corner of the core, with its tie net.
# Neither can be disconnected or destroyed while it is dont_touch.
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set nearest ""
set best 1e12
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [$core xMin]) + abs($y - [$core yMin])}]
  if {$distance < $best} {
    set best $distance
    set nearest $group
  }
}
if {$nearest eq ""} {
  puts stderr "spares_group_removed: the database holds no spare groups"
  exit 1
}
set net [$block findNet spare_${nearest}_low]
if {$net ne "NULL"} {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_${nearest}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
if {$net ne "NULL"} {
  odb::dbNet_destroy $net
}
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
puts "spares_group_removed: group $nearest removed"
