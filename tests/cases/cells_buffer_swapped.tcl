# Swaps one ordinary buffer of the block's logic, the first by name, to HB4xp67, a cell
# that the flow does not use.
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts stderr "cells_buffer_swapped: HB4xp67_ASAP7_75t_R is not in the database"
  exit 1
}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^BUFx\d+_ASAP7_75t_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
      && ![string match spare_* [$inst getName]]} {
    lappend buffers [list [$inst getName] $inst]
  }
}
if {[llength $buffers] == 0} {
  puts stderr "cells_buffer_swapped: the database holds no buffer"
  exit 1
}
set inst [lindex [lsort -index 0 $buffers] 0 1]
set old [[$inst getMaster] getName]
if {![$inst swapMaster $master]} {
  puts stderr "cells_buffer_swapped: [$inst getName] could not be swapped"
  exit 1
}
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
puts "cells_buffer_swapped: [$inst getName] swapped from $old to HB4xp67_ASAP7_75t_R"
