set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

proc fail {message} {
  puts stderr "scan chains: FAIL: $message"
  exit 1
}

foreach name {NETLIST CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(NETLIST)]} {
  fail "scan netlist missing: $::env(NETLIST)"
}

# libraries
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$root/flow/config.mk \
      print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>@1} output]} {
  fail "the flow's LEF files could not be read: $output"
}
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![regexp -line "^$name: *(.*)$" $output -> files] || [llength $files] == 0} {
    fail "the flow sets no $name"
  }
  foreach file $files {
    read_lef $file
  }
}
read_verilog $::env(NETLIST)
link_design mau
set block [ord::get_db_block]

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops == 0} {
  fail "$::env(NETLIST) has no scan flops, so the chains are not stitched yet"
}

# chains
source $root/scripts/scan_chains.tcl
set chains [scan_chains $block]
set handle [open $::env(CHAINS) w]
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set length [dict get $chains $chain length]
  set inverted [dict get $chains $chain inverted]
  puts $handle "$chain $length $inverted"
  puts "chain $chain: $length flops, [expr {$inverted ? "inverting" : "not inverting"}], clocked by [join [dict get $chains $chain clocks] ", "]"
  incr total $length
}
close $handle
if {$total != $flops} {
  fail "the chains hold $total of the $flops scan flops"
}
