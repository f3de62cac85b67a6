source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# far sinks (see clock_tree_split_far), ahead of the trim, which then balances them
set far_copies [clock_tree_split_far 45]
puts "cts_repair: $far_copies leaf driver copies for register clock pins far from their driver"

# latency trim
# The tree builder balances the trees below each tap and each clock gate apart, so gates
# with small trees and the ungated registers arrive early. Delay buffers bring each gate
# and each leaf to within 10 ps of the arrival that 95% of the registers reach, since port
# budgets count from the registers' mean arrival.
# The end regions are trimmed to 10 ps past the target. Extracted, the clock wires of the
# middle two regions carry more capacitance than those at the ends (0.209 against 0.179
# fF/um in runs a18 and b7, 0.172 estimated), and their trees arrived 12 to 22 ps later
# than placement estimated, while the end regions' trees held within 2 ps.
set clock_target [clock_tree_quantile clk 0.95]
set clock_delays [clock_tree_trim [clock_tree_registers clk] {gate leaf} $clock_target 10 BUFx2_ASAP7_75t_L 25 6 {10 0 0 10}]
puts "cts_repair: $clock_delays delay buffers for a target of [format %.1f $clock_target] ps"

# The SRAMs are clocked 20 ps ahead of the registers, which eases hold at their inputs.
set sram_delays [clock_tree_trim [clock_tree_macro_pins] gate [expr {$clock_target - 20}] 10 BUFx2_ASAP7_75t_L 25 6]
puts "cts_repair: $sram_delays delay buffers ahead of the SRAM clock gates"

# rp_clk's registers are trimmed in the same way: its port budgets count from their mean
# arrival too, and untrimmed its port registers lay up to 34.8 ps from the mean at SS in
# run a18 (limit 30 ps).
set rp_clock_target [clock_tree_quantile rp_clk 0.95]
set rp_clock_delays [clock_tree_trim [clock_tree_registers rp_clk] {gate leaf} $rp_clock_target 10 BUFx2_ASAP7_75t_L 25 6]
puts "cts_repair: $rp_clock_delays rp_clk delay buffers for a target of [format %.1f $rp_clock_target] ps"
detailed_placement

# constraints with the built tree
# Port delays now count from the mean clock arrival at the registers, so the SDC is read
# again with the tree in place.
set ::clock_tree_built 1
source $::env(MAU_SDC)
estimate_parasitics -placement

# The copies of each clock gate share its enable and scan-enable nets, which now run the
# length of the block. They are buffered before timing is repaired, since their slews had
# reached 1.1 ns and set the enable paths' slack.
repair_design_helper

# repair at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
