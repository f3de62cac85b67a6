set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts stderr "cell_check: FAIL: $message"
  exit 1
}

foreach name {ODB DONT_USE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ODB)]} {
  fail "database missing: $::env(ODB)"
}
set patterns $::env(DONT_USE)

# exceptions
# The clock-gate wrapper instantiates the kit's clock gate by name. The clock tree clones
# each gate per region of the length (<gate>_region<n>) and sizes the gate of an SRAM clock
# pin, since repair never sizes clock gates. The fill step places the flow's fill cells.
set handle [open $root/rtl/mau_clock_gate.sv]
set wrapper [read $handle]
close $handle
if {![regexp -line {^\s*(\w+_ASAP7_\w+)\s+(\w+)\s*\(} $wrapper -> gate_master gate_name]} {
  fail "rtl/mau_clock_gate.sv instantiates no kit cell"
}
set gate_pattern [format {(^|[./])%s(_region[0-9]+)?$} $gate_name]

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk print-FILL_CELLS 2>@1} output]
    || ![regexp -line {^FILL_CELLS: *(.*)$} $output -> fill_cells] || [llength $fill_cells] == 0} {
  fail "the flow's FILL_CELLS could not be read"
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# A gate whose gated clock reaches one SRAM clock pin and nothing else.
proc sram_gate {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set loads 0
    set macros 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      incr loads
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      }
    }
    return [expr {$loads == 1 && $macros == 1}]
  }
  return 0
}

set reasons [dict create \
  "clock gate" "the clock-gate wrapper's $gate_master, or its per-region clone from the clock tree" \
  "SRAM clock gate" "a wrapper gate that drives one SRAM clock pin alone, sized by the clock tree for that pin" \
  "fill" "a cell of the flow's FILL_CELLS without signal pins, placed by the fill step"]

# instances on the list
set total 0
set matched [dict create]
foreach inst [$block getInsts] {
  incr total
  set master [$inst getMaster]
  set name [$master getName]
  set pattern ""
  foreach candidate $patterns {
    if {[string match $candidate $name]} {
      set pattern $candidate
      break
    }
  }
  if {$pattern eq ""} continue

  set rule ""
  if {[regexp $gate_pattern [$inst getName]]} {
    if {$name eq $gate_master} {
      set rule "clock gate"
    } elseif {[sram_gate $inst]} {
      set rule "SRAM clock gate"
    }
  } elseif {$name in $fill_cells && [signal_pins $master] == 0} {
    set rule "fill"
  }
  dict update matched [list $name $pattern $rule] entry {
    dict incr entry count
    if {[dict get $entry count] <= 3} {
      dict lappend entry examples [$inst getName]
    }
  }
}

puts "database: $::env(ODB), $total instances"
puts "cells not to use (flow_dont_use): $patterns"
puts [format "%-26s %-14s %8s  %s" master pattern count verdict]
set failures {}
set failed_count 0
set allowed_rules [dict create]
foreach key [lsort [dict keys $matched]] {
  lassign $key name pattern rule
  set count [dict get $matched $key count]
  if {$rule eq ""} {
    puts [format "%-26s %-14s %8d  FAIL: %s" $name $pattern $count [join [dict get $matched $key examples] ", "]]
    lappend failures "$name $count"
    incr failed_count $count
  } else {
    puts [format "%-26s %-14s %8d  allowed as %s" $name $pattern $count $rule]
    dict incr allowed_rules $rule $count
  }
}
if {[dict size $matched] == 0} {
  puts "no instance matches the list"
}
dict for {rule count} $allowed_rules {
  puts "rule '$rule' ($count instances): [dict get $reasons $rule]"
}

if {$failed_count > 0} {
  puts "cell_check: FAIL: $failed_count on the list outside the exceptions, by master: [join $failures ", "]"
  exit 1
}
set allowed {}
dict for {rule count} $allowed_rules {
  lappend allowed "$rule $count"
}
puts "cell_check: PASS: no cell on the list outside the exceptions (allowed: [expr {[llength $allowed] ? [join $allowed ", "] : "none"}])"
