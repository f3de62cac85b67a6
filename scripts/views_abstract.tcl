proc fail {message} {
  puts stderr "views: FAIL: $message"
  exit 1
}

foreach name {ODB VIEWS REVISION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ODB)]} {
  fail "database missing: $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
file mkdir $::env(VIEWS)
set prefix $::env(VIEWS)/mau_$::env(REVISION)

# abstract
write_abstract_lef -bloat_occupied_layers $prefix.lef

# netlists
# The logical netlist leaves out taps, fill and decap cells, which have no signal pins.
# The netlist with supply pins keeps every instance for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $prefix.v
write_verilog -include_pwr_gnd ${prefix}_pg.v

puts "views: abstract and netlists of $::env(ODB) in $::env(VIEWS)"
