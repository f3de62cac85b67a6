set root [file dirname [file dirname [file normalize [info script]]]]
set corners {slow typical fast}

proc fail {message} {
  puts stderr "clock_skew: FAIL: $message"
  exit 1
}

proc flow_setting {root name} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk print-$name 2>@1} output]
      || ![regexp -line "^$name: *(.*)$" $output -> value]} {
    fail "the flow's $name could not be read"
  }
  return $value
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "ODB is not set"
}
if {![file exists $::env(ODB)]} {
  fail "database missing: $::env(ODB)"
}

# table over the corners
# Each corner is timed in its own session, so that no library of another corner is loaded.
if {![info exists ::env(CORNER)]} {
  set rows {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
      puts $output
      fail "the $corner corner did not run"
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(row|parasitics): (.*)$} $line -> kind text]} {
        lappend rows [list $kind $text]
      }
    }
  }
  puts "database: $::env(ODB)"
  puts [format "%-8s %-7s %-15s %9s %9s %9s %9s %9s" corner clock registers count "min ps" "mean ps" "max ps" "skew ps"]
  foreach row $rows {
    lassign $row kind text
    if {$kind eq "parasitics"} {
      set parasitics $text
    } else {
      puts [format "%-8s %-7s %-15s %9d %9.1f %9.1f %9.1f %9.1f" {*}$text]
    }
  }
  puts "parasitics: $parasitics"
  puts "Insertion delay is the clock arrival at each register's clock pin. Judging the port registers' skew is left to sign-off."
  exit 0
}

# one corner
set corner $::env(CORNER)
switch $corner {
  slow { set libraries [flow_setting $root SLOW_LIB_FILES] }
  fast { set libraries [flow_setting $root FAST_LIB_FILES] }
  typical { set libraries [concat [flow_setting $root TC_NLDM_LIB_FILES] [flow_setting $root ADDITIONAL_LIBS]] }
  default { fail "unknown corner $corner" }
}
if {[llength $libraries] == 0} {
  fail "no libraries for the $corner corner"
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree
  }
}
if {$tree == 0} {
  fail "$::env(ODB) has no clock tree"
}

set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/mau.sdc
source [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7 setRC.tcl]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement (no SPEF)"
}
set_propagated_clock [all_clocks]

# registers at ports
# Port registers take an input port's data or drive an output port through logic only.
# Clocks, resets and scan ports are left out.
set inputs {}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|rp_clk|rst_n|rp_rst_n|scan_.*)$} [regsub {\[\d+\]$} $name ""]]} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_cells {}
foreach {side ports end} [list -from $inputs endpoint -to $outputs startpoint] {
  foreach path_end [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set pin [get_property $path_end $end]
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "port registers: [dict size $port_cells]"

foreach clock {clk rp_clk} {
  set all {}
  set ports {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at [get_full_name $pin] in the $corner corner"
    }
    lappend all $arrival
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $arrival
    }
  }
  if {[llength $all] == 0 || [llength $ports] == 0} {
    fail "$clock has [llength $all] registers and [llength $ports] port registers in the $corner corner"
  }
  foreach group {ports all} {
    set values [set $group]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    puts "row: [list $corner $clock [expr {$group eq "ports" ? "port registers" : "all registers"}] [llength $values] $min [expr {$sum / [llength $values]}] $max [expr {$max - $min}]]"
  }
}
