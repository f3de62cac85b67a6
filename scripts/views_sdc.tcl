set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc fail {message} {
  puts stderr "views: FAIL: $message"
  exit 1
}

foreach name {ODB VIEWS REVISION MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$::env(MODE) ni {func shift}} {
  fail "unknown mode $::env(MODE)"
}
set prefix $::env(VIEWS)/mau_$::env(REVISION)
set spef ${prefix}_SS.spef
foreach file [list $::env(ODB) $spef] {
  if {![file exists $file]} {
    fail "$file missing"
  }
}

# slow corner
# The port delays refer to the register nearest the mean clock arrival, which is found
# on the extracted layout at the slow corner.
if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk print-SLOW_LIB_FILES 2>@1} output]
    || ![regexp -line {^SLOW_LIB_FILES: *(.*)$} $output -> libraries]} {
  fail "the flow's SLOW_LIB_FILES could not be read"
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $spef

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $root/constraints/mau.sdc
write_sdc -no_timestamp ${prefix}_$::env(MODE).sdc
puts "views: constraints of mode $::env(MODE) in $::env(VIEWS)"
