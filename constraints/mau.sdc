# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# SIGNOFF_MODE selects func or shift. Without it (the implementation flow) the func
# clocks apply and scan_en is left free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set rp_clk_period 10000
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]
set_clock_uncertainty -setup 30 [get_clocks rp_clk]
set_clock_uncertainty -hold 10 [get_clocks rp_clk]

# test mode
# scan_en holds every scan flop on its functional input in func and on its scan input in
# shift, and enables every clock gate in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# Every port faces an abutting instance of this block or the stateful column, whose pins
# are driven by a BUFx4 port buffer and load a BUFx4 input (0.51 fF) with about 5 um of
# wire to it (0.85 fF). The clock ports take the same driver.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 1.4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set rp_clk_outside [at_mean_arrival rp_clk]

# header vector in, south edge
set_input_delay {*}$clk_outside -max 400 [get_ports {hv_in_valid hv_in_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {hv_in_valid hv_in_data[*]}]
set_output_delay {*}$clk_outside -max 450 [get_ports hv_in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports hv_in_ready]

# header vector out, north edge
set_output_delay {*}$clk_outside -max 400 [get_ports {hv_out_valid hv_out_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {hv_out_valid hv_out_data[*]}]
set_input_delay {*}$clk_outside -max 450 [get_ports hv_out_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports hv_out_ready]

# counter lanes, east edge
set_output_delay {*}$clk_outside -max 450 [get_ports {cnt0_* cnt1_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {cnt0_* cnt1_*}]

# core reset
# rst_n is asynchronous and only reaches the first stage of its synchronizer. Its path is
# bounded to one cycle, and a hold check would judge an edge that has no set time. The
# delay counts from the clock source, not from the mean arrival, so that the bound holds
# the wire and buffers alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]

# register port
set rp_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$rp_clk_outside -max 4000 $rp_inputs
set_input_delay {*}$rp_clk_outside -min 0 $rp_inputs
set_output_delay {*}$rp_clk_outside -max 4000 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$rp_clk_outside -min 0 [get_ports {rp_ack rp_rdata[*]}]

# rp_rst_n is asynchronous and feeds one synchronizer on each clock. Each path is bounded
# to one clk cycle, and a hold check would judge an edge that has no set time.
set_input_delay -clock rp_clk 0 [get_ports rp_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rp_rst_n] 1000
set_false_path -hold -from [get_ports rp_rst_n]

# The held request and its fields cross from rp_clk to clk, and the acknowledge and the
# read register cross back. In each direction the data is written before the request or
# acknowledge that qualifies it, so one clk cycle bounds both to arrive together.
set_max_delay -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# scan
# Chains 0 to 14 shift on clk and chain 15 on rp_clk. The tester's budget is 40% of the
# period on each side.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $clk_period}]
set clk_scan_inputs [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]

# The flow leaves scan_en free, so that shift paths also get hold repair. Its setup counts
# only in shift, at the shift period, so the flow does not time it at the clk period.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

set rp_scan_budget [expr {0.4 * $rp_clk_period}]
set_input_delay {*}$rp_clk_outside -max $rp_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$rp_clk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$rp_clk_outside -max $rp_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$rp_clk_outside -min 0 [get_ports {scan_out[15]}]

# counter-lane container selects
set lane_selects [get_cells {configuration.lanes*.lane_register.data_out*}]
set lane_counts [get_cells {pipeline.lane?.bytes*}]
# A lane's container number (configuration.lanes[n].lane_register) is written only when
# configuration is applied, which waits for a drained pipeline, and a lane's byte count
# (pipeline.laneN.bytes) loads only when a report leaves the OP stage, several cycles after
# the next vector enters. The select therefore stands unchanged through the cycle before
# every load, which the bench asserts at each load (lane_select_stable), and its paths to
# the byte counts get two cycles for setup.
set_multicycle_path -setup 2 -from $lane_selects -to $lane_counts
# Hold on the same paths stays checked against the launch edge.
set_multicycle_path -hold 1 -from $lane_selects -to $lane_counts
