proc fail {message} {
  puts stderr "utilization: FAIL: $message"
  exit 1
}

foreach name {ODB REVISION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set revision $::env(REVISION)
if {![file exists $::env(ODB)]} {
  fail "revision $revision database missing: $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# core
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "the core area is empty"
}

# cells and macros
# Taps, end caps and tie cells count as cells. Fill cells are not counted.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set macro_area [expr {$macro_area + double(max($dx, 0)) * max($dy, 0) / $dbu / $dbu}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macros == 0} {
  fail "found $cells cells and $macros macros"
}

set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set outside_macros [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

switch $revision {
  A {
    set target 42.0
    set stated_with_macros "42.0 (starting)"
    set stated_outside_macros "-"
  }
  B {
    set target [expr {42.0 / 0.95}]
    set stated_with_macros "44.2 (42 / 0.95)"
    set stated_outside_macros "about 47"
  }
  default {
    fail "unknown revision $revision"
  }
}

puts "revision $revision: $::env(ODB)"
puts [format "core %.1f um2, macros %d of %.1f um2, cells %d of %.1f um2" \
  $core_area $macros $macro_area $cells $cell_area]
puts [format "%-40s %10s  %s" reading "measured %" "stated %"]
puts [format "%-40s %10.1f  %s" "cells and macros over the core" $with_macros $stated_with_macros]
puts [format "%-40s %10.1f  %s" "cells over the core outside the macros" $outside_macros $stated_outside_macros]

# The specification states the starting utilization, which only the floorplan database
# shows, before the tree, repair and hold cells. Rows of 0.27 um move it by 0.1 points.
set band 0.5
if {abs($with_macros - $target) > $band} {
  fail [format "cells and macros over the core %.1f%%, outside %.1f%% +- %.1f" $with_macros $target $band]
}
puts [format "utilization: PASS (within %.1f%% +- %.1f)" $target $band]
