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
source $root/tests/scan/read_netlist.tcl

source $root/scripts/scan_chains.tcl
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[scan_spare $inst]} {
    incr spares
  } else {
    incr flops
  }
}
if {$flops == 0} {
  fail "$::env(NETLIST) has no scan flops, so the chains are not stitched yet"
}

# chains
# Chains 0 to 14 shift on clk and chain 15 on rp_clk.
set chains [scan_chains $block]
file delete $::env(CHAINS)
set lines {}
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  set length [dict get $chains $chain length]
  set inverted [dict get $chains $chain inverted]
  set clocks [dict get $chains $chain clocks]
  puts "chain $chain: $length flops, [expr {$inverted ? "inverting" : "not inverting"}], clocked by [join $clocks ", "]"
  set expected [expr {$chain == 15 ? "rp_clk" : "clk"}]
  if {$clocks ne [list $expected]} {
    fail "chain $chain is clocked by [join $clocks ", "], not $expected"
  }
  lappend lines "$chain $length $inverted"
  incr total $length
}
if {$total != $flops} {
  fail "the chains hold $total of the $flops scan flops"
}

set handle [open $::env(CHAINS) w]
puts $handle [join $lines "\n"]
close $handle
puts "scan chains: PASS: 16 chains over $total flops, chain 15 on rp_clk ($spares spare flops tied off outside the chains)"
