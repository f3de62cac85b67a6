set root [file dirname [file dirname [file normalize [info script]]]]
set misses 0

proc fail {message} {
  puts stderr "spare_check: FAIL: $message"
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

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "ODB is not set"
}
if {![file exists $::env(ODB)]} {
  fail "database missing: $::env(ODB)"
}

# settings of the flow
# The reach and the masters are taken from the flow's own spare script, whose settings are
# evaluated alone in a safe interpreter.
set script $root/flow/spares.tcl
if {![file exists $script]} {
  fail "$script missing"
}
set handle [open $script]
set text [read $handle]
close $handle
set settings [interp create -safe]
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^\s*set\s+spare_(reach|masters|tie)\s} $command]} {
    $settings eval $command
  }
  set command ""
}
foreach name {spare_reach spare_masters spare_tie} {
  if {![$settings eval [list info exists $name]]} {
    fail "$script sets no $name"
  }
}
set reach [$settings eval {set spare_reach}]
set masters [$settings eval {set spare_masters}]
set tie_master [$settings eval {set spare_tie}]
interp delete $settings
if {![string is double -strict $reach] || [llength $masters] % 2 != 0} {
  fail "$script sets spare_reach to '$reach' and spare_masters to a list of [llength $masters] words"
}
set roles [concat tie [dict keys $masters]]
dict set masters tie $tie_master

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set dbu [expr {double([$block getDefUnits])}]
puts "database: $::env(ODB)"
puts "spare settings from flow/spares.tcl: reach $reach um, [llength $roles] cells a group ([join [dict values $masters] ", "])"

# groups
set groups [dict create]
set instances 0
set logic_cells 0
set physical [dict create]
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {![dict exists $physical $master]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set physical $master [expr {$signals == 0 || [$master isBlock]}]
  }
  if {![dict get $physical $master]} {
    incr logic_cells
  }
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
set count [dict size $groups]
if {$count == 0} {
  fail "the database holds no spare groups (no instance named spare_<group>_<role>)"
}
set spares 0
dict for {group cells} $groups {
  incr spares [dict size $cells]
}
puts [format "spares: %d groups, %d cells, %.2f%% of %d instances (%.2f%% of %d logic cells, without macros, taps and fill)" \
  $count $spares [expr {100.0 * $spares / $instances}] $instances [expr {100.0 * $spares / $logic_cells}] $logic_cells]

# numbering
set problems {}
set last [tcl::mathfunc::max {*}[dict keys $groups]]
for {set group 0} {$group <= $last} {incr group} {
  if {![dict exists $groups $group]} {
    lappend problems "group $group is missing (groups run from 0 to $last)"
  }
}
report numbering $problems "groups 0 to $last"

# mix
set problems {}
dict for {group cells} $groups {
  foreach role $roles {
    if {![dict exists $cells $role]} {
      lappend problems "spare_${group}_$role is missing"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne [dict get $masters $role]} {
      lappend problems "spare_${group}_$role is [[[dict get $cells $role] getMaster] getName], not [dict get $masters $role]"
    }
  }
  foreach role [dict keys $cells] {
    if {$role ni $roles} {
      lappend problems "spare_${group}_$role is no spare of the flow's list"
    }
  }
}
report mix $problems "every group holds [join $roles ", "]"

# ties
# Every input, the flop's clock included, sits on the group's own tie net, which the group's
# tie cell drives and no other cell or port touches.
proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
    lappend iterms $iterm
  }
  return $iterms
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set problems {}
set tied 0
set tie_nets {}
dict for {group cells} $groups {
  if {![dict exists $cells tie]} continue
  set tie [dict get $cells tie]
  set outputs [signal_iterms $tie OUTPUT]
  set low [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
  if {$low eq "NULL"} {
    lappend problems "[$tie getName] drives no net"
    continue
  }
  dict set tie_nets $group $low
  if {[llength [$low getBTerms]] > 0} {
    lappend problems "[$low getName] reaches a port"
  }
  foreach iterm [$low getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tie} continue
    if {![regexp {^spare_(\d+)_} [$inst getName] -> owner] || $owner != $group} {
      lappend problems "[$low getName] reaches [pin_name $iterm] outside group $group"
    } elseif {[$iterm isOutputSignal]} {
      lappend problems "[$low getName] is also driven by [pin_name $iterm]"
    }
  }
  dict for {role inst} $cells {
    if {$role eq "tie"} continue
    foreach iterm [signal_iterms $inst INPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[pin_name $iterm] is open"
      } elseif {$net ne $low} {
        lappend problems "[pin_name $iterm] is on [$net getName], not on [$low getName]"
      } else {
        incr tied
      }
    }
  }
}
report ties $problems "$tied inputs, each on its own group's tie net"

# open outputs
set problems {}
set open 0
dict for {group cells} $groups {
  dict for {role inst} $cells {
    if {$role eq "tie"} continue
    foreach iterm [signal_iterms $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend problems "[pin_name $iterm] drives [$net getName]"
      } else {
        incr open
      }
    }
  }
}
report outputs $problems "$open outputs open"

# supplies
set problems {}
set supplied 0
dict for {group cells} $groups {
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[pin_name $iterm] is open"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[pin_name $iterm] is on [$net getName], not a [string tolower $type] net"
      } else {
        incr supplied
      }
    }
  }
}
report supplies $problems "$supplied supply pins on the supply nets"

# scan
# The chain checks follow SI pins from the scan_in ports and count every SDF flop that
# scan_spare of scripts/scan_chains.tcl does not take as a spare, so each spare flop must
# be one: every input, SI, SE and D included, on a tie net and the output open.
source $root/scripts/scan_chains.tcl
set problems {}
set flops 0
dict for {group cells} $groups {
  if {![dict exists $cells flop]} continue
  set flop [dict get $cells flop]
  incr flops
  if {![scan_spare $flop]} {
    set pins {}
    foreach iterm [signal_iterms $flop INPUT] {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
    }
    lappend problems "[$flop getName] ([[$flop getMaster] getName]) is not tied off for the chain checks ([join $pins ", "])"
  }
}
report scan $problems "$flops spare flops tied off, outside every chain"

# dont_touch
# Logic spares, tie cells and tie nets are dont_touch. The flop is not, because a dont_touch
# flop stops the tree builder.
set problems {}
set touched 0
dict for {group cells} $groups {
  dict for {role inst} $cells {
    if {$role eq "flop"} continue
    if {![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not dont_touch"
    }
    incr touched
  }
  if {[dict exists $tie_nets $group]} {
    if {![[dict get $tie_nets $group] isDoNotTouch]} {
      lappend problems "[[dict get $tie_nets $group] getName] is not dont_touch"
    }
    incr touched
  }
}
report dont_touch $problems "$touched cells and tie nets"

# groups needed
# One group reaches at most 2 (reach - dy) + w of a row at height dy from it, where w is
# its cells' width side by side. The row length over the most that one group can reach,
# taken at the best height, is the fewest groups that can reach every site.
set width 0.0
foreach role $roles {
  set master [[ord::get_db] findMaster [dict get $masters $role]]
  if {$master eq "NULL"} {
    fail "master [dict get $masters $role] is not in the database"
  }
  set width [expr {$width + [$master getWidth] / $dbu}]
}
set row_length [dict create]
set total_length 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / $dbu}]
  set length [expr {[$box dx] / $dbu}]
  dict set row_length $y [expr {[dict exists $row_length $y] ? [dict get $row_length $y] + $length : $length}]
  set total_length [expr {$total_length + $length}]
}
if {$total_length == 0} {
  fail "the database has no rows"
}
set most 0.0
dict for {centre -} $row_length {
  set reached 0.0
  dict for {y length} $row_length {
    set span [expr {2 * ($reach - abs($y - $centre)) + $width}]
    if {$span > 0} {
      set reached [expr {$reached + min($length, $span)}]
    }
  }
  set most [expr {max($most, $reached)}]
}
set needed [expr {int(ceil($total_length / $most))}]
set problems {}
if {$count < $needed} {
  lappend problems "$count groups, at least $needed needed"
}
report count $problems [format "%d groups, at least %d needed for %.0f um of rows (one group reaches at most %.0f um)" \
  $count $needed $total_length $most]

# reach
# Every site of every row is taken at its centre. Along a row the distance to the nearest
# cell is seeded at the sites beside each cell, or at the row's end for a cell beyond it,
# and carried one site pitch at a time in both directions, which is exact at every site.
# Distances run to the cells' boxes.
proc row_worst {count pitch first yc boxes} {
  set distances [lrepeat $count 1e9]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dy [expr {max(0.0, $y0 - $yc, $yc - $y1)}]
    set i0 [expr {min(max(0, int(floor(($x0 - $first) / $pitch))), $count - 1)}]
    set i1 [expr {min(max(0, int(ceil(($x1 - $first) / $pitch))), $count - 1)}]
    for {set i $i0} {$i <= $i1} {incr i} {
      set x [expr {$first + $i * $pitch}]
      set distance [expr {$dy + max(0.0, $x0 - $x, $x - $x1)}]
      if {$distance < [lindex $distances $i]} {
        lset distances $i $distance
      }
    }
  }
  set previous 1e9
  for {set i 0} {$i < $count} {incr i} {
    set previous [expr {min([lindex $distances $i], $previous + $pitch)}]
    lset distances $i $previous
  }
  set previous 1e9
  set worst -1.0
  set where 0
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set previous [expr {min([lindex $distances $i], $previous + $pitch)}]
    if {$previous > $worst} {
      set worst $previous
      set where $i
    }
  }
  return [list $worst [expr {$first + $where * $pitch}]]
}

set boxes [dict create]
dict for {group cells} $groups {
  dict for {role inst} $cells {
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    dict lappend boxes any $corners
    dict lappend boxes $role $corners
  }
}
set worst [dict create]
set sites 0
set pitches {}
foreach row [$block getRows] {
  set site [$row getSite]
  set pitch [expr {[$row getSpacing] / $dbu}]
  if {$pitch ni $pitches} {
    lappend pitches $pitch
  }
  lassign [$row getOrigin] x y
  set first [expr {($x + [$site getWidth] / 2.0) / $dbu}]
  set yc [expr {($y + [$site getHeight] / 2.0) / $dbu}]
  set count_sites [$row getSiteCount]
  incr sites $count_sites
  foreach kind [concat any $roles] {
    if {![dict exists $boxes $kind]} continue
    lassign [row_worst $count_sites $pitch $first $yc [dict get $boxes $kind]] distance x_worst
    if {![dict exists $worst $kind] || $distance > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $distance $x_worst $yc]
    }
  }
}

# group of the nearest spare of a kind
proc nearest_group {groups kind x y dbu} {
  set best 1e9
  set nearest ""
  dict for {group cells} $groups {
    dict for {role inst} $cells {
      if {$kind ne "any" && $role ne $kind} continue
      set box [$inst getBBox]
      set distance [expr {max(0.0, [$box xMin] / $dbu - $x, $x - [$box xMax] / $dbu)
                          + max(0.0, [$box yMin] / $dbu - $y, $y - [$box yMax] / $dbu)}]
      if {$distance < $best} {
        set best $distance
        set nearest $group
      }
    }
  }
  return $nearest
}

# The reach holds for every kind of spare, since a fix needs the function that it lacks,
# from whichever group is nearest. The first line is the nearest cell of any group.
puts [format "reach: %d sites on %d rows, each at its centre (site pitch %s um), to the nearest spare's box" \
  $sites [llength [$block getRows]] [join $pitches ", "]]
puts [format "%-6s %10s  %-22s %s" kind "worst um" "at site (x, y um)" "nearest group"]
set problems {}
set farthest [list -1.0 "" 0 0 ""]
foreach kind [concat any $roles] {
  if {![dict exists $worst $kind]} {
    lappend problems "the database holds no $kind spare"
    continue
  }
  lassign [dict get $worst $kind] distance x y
  set group [nearest_group $groups $kind $x $y $dbu]
  puts [format "%-6s %10.2f  %-22s %s" [expr {$kind eq "any" ? "group" : $kind}] $distance [format "(%.3f, %.3f)" $x $y] $group]
  if {$kind eq "any"} continue
  if {$distance > $reach} {
    lappend problems [format "the site at (%.3f, %.3f) um is %.2f um from the nearest %s spare (group %s), beyond %s um" \
      $x $y $distance $kind $group $reach]
  }
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance $kind $x $y $group]
  }
}
lassign $farthest distance kind x y group
report reach $problems [format "every row site within %.2f um of a spare of every kind (the %s of group %s from (%.3f, %.3f) um), reach %s um" \
  $distance $kind $group $x $y $reach]

if {$misses > 0} {
  puts [format "spare_check: FAIL (%d checks missed, %d groups, worst distance %.2f um against %s um)" $misses $count $distance $reach]
  exit 1
}
puts [format "spare_check: PASS (%d groups, %d cells, %.2f%% of the cells, worst distance %.2f um against %s um)" \
  $count $spares [expr {100.0 * $spares / $logic_cells}] $distance $reach]
