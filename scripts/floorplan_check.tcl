set root [file dirname [file dirname [file normalize [info script]]]]
set misses 0

proc fail {message} {
  puts stderr "floorplan_check: FAIL: $message"
  exit 1
}

proc report {check problems passed} {
  if {[llength $problems] == 0} {
    puts "PASS  $check: $passed"
    return
  }
  foreach problem [lrange $problems 0 9] {
    puts "FAIL  $check: $problem"
  }
  if {[llength $problems] > 10} {
    puts "FAIL  $check: [expr {[llength $problems] - 10}] more"
  }
  incr ::misses
}

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    fail "$name is not set in $file"
  }
  return $value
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
foreach file {flow/layout.mk flow/pins.tcl doc/interface.rst} {
  if {![file exists $root/$file]} {
    fail "$file missing"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "revision $revision: $::env(ODB)"

# outline
set length_a [setting $root/flow/layout.mk MAU_LENGTH_A]
set length [expr {$revision eq "B" ? 0.95 * $length_a : $length_a}]
set die_length [expr {double([$die dx]) / $dbu}]
set problems {}
if {$revision ni {A B}} {
  fail "unknown revision $revision"
}
if {abs($die_length - $length) > 0.001} {
  lappend problems [format "die is %.3f um long, revision %s is %.3f um" $die_length $revision $length]
}
report outline $problems [format "%.3f x %.3f um" $die_length [expr {double([$die dy]) / $dbu}]]

# utilization
# The starting utilization of 42% is held on the floorplan database by scripts/utilization.tcl.
# Here the figure after placement is only printed, since repair and hold cells add to it.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "INFO  utilization of this database: %.1f%%" $utilization]

# macro row
# place_macro aligns macro pins to the routing tracks, so a macro may stand up to one M4
# track (48 nm) off the core edge.
set tolerance 48
set problems {}
if {[llength $macros] != 21} {
  lappend problems "found [llength $macros] macros, expected 21"
}
set core_top [$core yMax]
set row {}
foreach inst $macros {
  set box [$inst getBBox]
  if {abs([$box yMax] - $core_top) > $tolerance} {
    lappend problems [format "%s top at %.3f um, core top at %.3f um" [$inst getName] \
      [expr {double([$box yMax]) / $dbu}] [expr {double($core_top) / $dbu}]]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "[$inst getName] is [$inst getOrient], not upright"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  lappend row [list [$box xMin] [$box xMax] $inst]
}
set row [lsort -integer -index 0 $row]
for {set i 1} {$i < [llength $row]} {incr i} {
  if {[lindex $row $i 0] < [lindex $row [expr {$i - 1}] 1]} {
    lappend problems "[[lindex $row $i 2] getName] overlaps [[lindex $row [expr {$i - 1}] 2] getName]"
  }
}
report "macro row" $problems "[llength $macros] macros flush with the north core edge at [format %.3f [expr {double($core_top) / $dbu}]] um"

# pin channels
# A macro faces the side that holds the centre of its signal pins. Each pin channel is a
# soft placement blockage against that side, shared by the two banks of a pair or held by
# the instruction memory alone.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
set problems {}
set facing [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    lappend problems "[$inst getName] has no connected signal pins"
    continue
  }
  set east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0}]
  set edge [expr {$east ? [$box xMax] : [$box xMin]}]
  set found ""
  foreach channel $channels {
    set side [expr {$east ? [$channel xMin] : [$channel xMax]}]
    if {abs($side - $edge) <= 100 && [$channel yMin] <= [$box yMin] && [$channel yMax] >= [$box yMax] - $tolerance} {
      set found $channel
    }
  }
  if {$found eq ""} {
    lappend problems "[$inst getName] ([$inst getOrient]) has its pins on the [expr {$east ? "east" : "west"}] side with no pin channel there"
    continue
  }
  dict lappend facing $found $inst
}
dict for {channel insts} $facing {
  set names {}
  foreach inst $insts {
    lappend names [[$inst getMaster] getName]
  }
  set names [lsort $names]
  if {$names ne {fakeram_256x64 fakeram_256x64} && $names ne {fakeram7_64x256}} {
    lappend problems [format "channel at x %.3f um faces %s" [expr {double([$channel xMin]) / $dbu}] [join $names ", "]]
  }
}
report "pin channels" $problems "[dict size $facing] channels, every macro facing its own"

# halos
# Rows are cut around each macro by the flow's row halo.
set halo_x [expr {round([setting $root/flow/layout.mk MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting $root/flow/layout.mk MACRO_ROWS_HALO_Y] * $dbu)}]
set problems {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMax] > [$macro xMin] - $halo_x && [$box xMin] < [$macro xMax] + $halo_x &&
        [$box yMax] > [$macro yMin] - $halo_y && [$box yMin] < [$macro yMax] + $halo_y} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
if {[llength [$block getRows]] == 0} {
  lappend problems "the database has no rows"
}
report halos $problems "no row within [expr {double($halo_x) / $dbu}] x [expr {double($halo_y) / $dbu}] um of a macro"

# pin edges
# The edge of every port is read from the port table of the interface specification.
set handle [open $root/doc/interface.rst]
set lines [split [read $handle] "\n"]
close $handle
set side [dict create]
set fields {}
foreach line [concat $lines [list "   * - end"]] {
  if {[regexp {^\s*\* - (.*)$} $line -> first]} {
    if {[llength $fields] >= 5 && [lindex $fields 4] in {north south east west}} {
      foreach name [regexp -all -inline {``[^`]+``} [lindex $fields 0]] {
        dict set side [string trim $name `] [lindex $fields 4]
      }
    }
    set fields [list $first]
  } elseif {[regexp {^\s+-\s?(.*)$} $line -> field] && [llength $fields] > 0} {
    lappend fields [string trim $field]
  }
}
if {[dict size $side] == 0} {
  fail "no port table with an edge column in doc/interface.rst"
}

set pins [dict create]
set problems {}
set die_right [$die xMax]
set die_top [$die yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set port [regsub {\[\d+\]$} $name ""]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pins $name [lsort $shapes]
  if {[llength $shapes] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  if {![dict exists $side $port]} {
    lappend problems "$name has no edge in the interface specification"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set edge [expr {$x0 == 0 ? "west" : $x1 == $die_right ? "east" : $y0 == 0 ? "south" : $y1 == $die_top ? "north" : "inside"}]
  if {$edge ne [dict get $side $port]} {
    lappend problems "$name is on the $edge edge, specified [dict get $side $port]"
  }
}
report "pin edges" $problems "[dict size $pins] pins on their specified edges"

# north and south pins
set limit [expr {0.9 * [$die xMax]}]
set problems {}
set east_most 0
dict for {name shapes} $pins {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 == 0 || $y1 == $die_top} {
      set east_most [expr {max($east_most, $x1)}]
      if {$x1 > $limit} {
        lappend problems [format "%s reaches x %.3f um, beyond %.3f um" $name [expr {double($x1) / $dbu}] [expr {double($limit) / $dbu}]]
      }
    }
  }
}
report "west 90%" $problems [format "east-most north or south pin at %.3f um of %.3f um" [expr {double($east_most) / $dbu}] [expr {double($limit) / $dbu}]]

# pin coordinates
# The flow's own pin script is run again on the loaded database, and every pin must be
# where it puts it. The database on disk is not written.
if {![info exists ::env(MAU_LENGTH_A)]} {
  set ::env(MAU_LENGTH_A) $length_a
}
source $root/flow/pins.tcl
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $shapes] ne [dict get $pins [$bterm getName]]} {
    lappend problems "[$bterm getName] is at {[dict get $pins [$bterm getName]]}, the pin script puts it at {[lsort $shapes]}"
  }
}
report "pin coordinates" $problems "every pin where flow/pins.tcl places it from revision A's length"

# routing layers
# Signals stay on M1 to M7. The layers are read from the flow's own settings as the flow
# resolves them, platform defaults included, and from the flow's makefiles.
set tech [ord::get_db_tech]
set problems {}
foreach file [glob $root/flow/*.mk] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w*ROUTING_LAYER\w*)\s*\??=\s*(\S+)} $line -> name value]} {
      set layer [$tech findLayer $value]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} {
        lappend problems "[file tail $file] sets $name to $value"
      }
    }
  }
  close $handle
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk \
      MAU_REVISION=$revision print-MAX_ROUTING_LAYER print-MAX_CLK_ROUTING_LAYER 2>@1} output]} {
  fail "the flow's settings could not be read: $output"
}
set resolved {}
foreach name {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {![regexp -line "^$name: *(\\S*)" $output -> value]} {
    fail "the flow did not print $name"
  }
  if {$value eq ""} {
    if {$name eq "MAX_ROUTING_LAYER"} {
      lappend problems "MAX_ROUTING_LAYER is not set"
    }
    continue
  }
  set layer [$tech findLayer $value]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} {
    lappend problems "the flow resolves $name to $value"
  }
  lappend resolved "$name $value"
}
dict for {name shapes} $pins {
  foreach shape $shapes {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > 7} {
      lappend problems "$name is on [lindex $shape 0]"
    }
  }
}
report "routing layers" $problems "[join $resolved ", "], pins on M7 and below"

# scan chains
# A chain is followed from its scan_in port through buffers and inverters to the scan input
# of a flop, and from the flop's output to the next, until it reaches its scan_out port.
source $root/scripts/scan_chains.tcl
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[scan_spare $inst]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  puts "SKIP  scan chains: the database holds no scan flops, so the chains are not stitched yet"
} else {
  set problems {}
  set chains [scan_chains $block]
  set total 0
  for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $chains $chain]} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
      continue
    }
    set clocks [dict get $chains $chain clocks]
    set expected [expr {$chain == 15 ? "rp_clk" : "clk"}]
    if {$clocks ne [list $expected]} {
      lappend problems "chain $chain is clocked by [join $clocks ", "], not $expected"
    }
    incr total [dict get $chains $chain length]
  }
  if {$total != $scan_flops} {
    lappend problems "the chains hold $total of the $scan_flops scan flops"
  }
  report "scan chains" $problems "16 chains over $total flops, chain 15 on rp_clk, $spare_flops spare flops outside them"
}

if {$misses > 0} {
  puts "floorplan_check: FAIL ($misses checks missed)"
  exit 1
}
puts "floorplan_check: PASS"
