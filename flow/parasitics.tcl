# wire parasitics for the repairs after the clock tree
# The platform's layer values (platforms/asap7/setRC.tcl) were fitted on smaller, less
# crowded designs. On run a17's routed layout, a sample of 1,048 signal nets (every 97th
# net of the block) had 1.26 times the wire capacitance after extraction that placement
# estimates gave it (1.31 times on nets of 10 fF and more), and setup read -1.9 ps at
# global route against -144.2 ps after extraction. The repairs of the clock tree and
# global routing stages therefore see the signal layers' capacitance 25% higher and their
# resistance 10% higher (detours; resistance was not sampled). Clock estimates keep the
# values set before this file is sourced (set_wire_rc -clock in flow/cts_prepare.tcl):
# run a17's routed register arrivals lay within 4% of their placement estimates.
set mau_rc_layers {
  M1 7.04175E-02 1e-10
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
}
set mau_rc_cap_scale 1.25
set mau_rc_res_scale 1.10
foreach {layer res cap} $mau_rc_layers {
  if {$layer eq "M1"} {
    set_layer_rc -layer $layer -resistance $res -capacitance $cap
  } else {
    set_layer_rc -layer $layer -resistance [expr {$res * $mau_rc_res_scale}] \
      -capacitance [expr {$cap * $mau_rc_cap_scale}]
  }
}
set_wire_rc -signal -resistance [expr {3.23151E-02 * $mau_rc_res_scale}] \
  -capacitance [expr {1.73323E-01 * $mau_rc_cap_scale}]
puts "parasitics: signal layers M2-M7 at ${mau_rc_cap_scale}x capacitance and ${mau_rc_res_scale}x resistance"
