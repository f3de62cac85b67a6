proc fail {message} {
  puts stderr "pin_compare: FAIL: $message"
  exit 1
}

foreach name {ODB_A ODB_B} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ODB_A)]} {
  fail "revision A database missing: $::env(ODB_A)"
}
if {![file exists $::env(ODB_B)]} {
  fail "revision B database missing: $::env(ODB_B)"
}

# pins of each revision, by edge
# Each revision is read into its own database, so that both stay open together.
foreach revision {A B} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(ODB_$revision)
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set dbu($revision) [$block getDefUnits]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $shapes] == 0} {
      fail "revision $revision: [$bterm getName] is not placed"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edge [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
    set pin($revision,[$bterm getName]) [list $edge [lsort $shapes]]
    incr count
  }
  if {$count == 0} {
    fail "revision $revision has no pins"
  }
}
if {$dbu(A) != $dbu(B)} {
  fail "the databases have different units ($dbu(A), $dbu(B))"
}

# comparison
# North, south and west pins must match exactly. East pins move with the east edge, so
# only their layer, their heights and their order are compared.
set differences {}
foreach edge {north south west east inside} {
  set total($edge) 0
  set same($edge) 0
  set order($edge,A) {}
  set order($edge,B) {}
}
foreach key [lsort [array names pin A,*]] {
  set name [string range $key 2 end]
  lassign $pin($key) edge shapes
  incr total($edge)
  if {![info exists pin(B,$name)]} {
    lappend differences "$name ($edge) is missing in revision B"
    continue
  }
  lassign $pin(B,$name) edge_b shapes_b
  if {$edge_b ne $edge} {
    lappend differences "$name is on the $edge edge in revision A and the $edge_b edge in revision B"
    continue
  }
  if {$edge eq "east"} {
    set heights {}
    foreach shape $shapes {
      lappend heights [list [lindex $shape 0] [lindex $shape 2] [lindex $shape 4]]
    }
    set heights_b {}
    foreach shape $shapes_b {
      lappend heights_b [list [lindex $shape 0] [lindex $shape 2] [lindex $shape 4]]
    }
    set match [expr {$heights eq $heights_b}]
    lappend order(east,A) [list [lindex $shapes 0 2] $name]
    lappend order(east,B) [list [lindex $shapes_b 0 2] $name]
  } else {
    set match [expr {$shapes eq $shapes_b}]
  }
  if {$match} {
    incr same($edge)
  } else {
    lappend differences "$name ($edge) is {$shapes} in revision A and {$shapes_b} in revision B"
  }
}
foreach key [array names pin B,*] {
  if {![info exists pin(A,[string range $key 2 end])]} {
    lappend differences "[string range $key 2 end] is missing in revision A"
  }
}
set east_a {}
foreach entry [lsort -integer -decreasing -index 0 $order(east,A)] {
  lappend east_a [lindex $entry 1]
}
set east_b {}
foreach entry [lsort -integer -decreasing -index 0 $order(east,B)] {
  lappend east_b [lindex $entry 1]
}
set east_order [expr {$east_a eq $east_b ? "same" : "differs"}]
if {$east_order ne "same"} {
  lappend differences "the east pins are in a different order"
}
if {$total(inside) > 0} {
  lappend differences "$total(inside) pins of revision A are not on an edge"
}

puts "revision A: $::env(ODB_A)"
puts "revision B: $::env(ODB_B)"
puts [format "%-6s %6s %10s %10s  %s" edge pins unchanged changed compared]
foreach edge {north south west east} {
  set compared [expr {$edge eq "east" ? "layer, height and order (order $east_order)" : "layer and shape"}]
  puts [format "%-6s %6d %10d %10d  %s" $edge $total($edge) $same($edge) \
    [expr {$total($edge) - $same($edge)}] $compared]
}
foreach difference [lrange $differences 0 19] {
  puts "difference: $difference"
}
if {[llength $differences] > 20} {
  puts "difference: [expr {[llength $differences] - 20}] more"
}
if {[llength $differences] > 0} {
  puts "pin_compare: FAIL ([llength $differences] differences)"
  exit 1
}
puts "pin_compare: PASS"
