# global routing capacity
# The header vector, the operand and key gathers and the memory buses all run along the
# length, so the horizontal layers carry the load and the middle of the block is the
# tightest cut. The detailed router found M2, which holds the cells' pin access, the hardest
# layer there (41% of its violations), then M3, and M4 where it passes the via stacks of the
# M5 straps, so global routing keeps a reserve on those and plans every free track of M6.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7

# wire parasitics and setup margin for the global route stage's repairs
# The signal layers take the corrected values of flow/parasitics.tcl, and setup is
# repaired to 20 ps, since the detailed router's detours and the extracted coupling still
# come on top of the global routes.
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
set ::env(SETUP_SLACK_MARGIN) 20

# legalization range
# The stage's repair_design puts long-wire buffers along each net's route, and where a net
# crosses an SRAM one can land deep inside the macro. Legalization searches 500 sites and
# 100 rows (27 um) by default, and in run a18 it found no site for one such buffer
# (DPL-0036, wire37977) after the signal layers' capacitance had been raised. The SRAMs
# measure up to 33 by 47 um and stand in a row, so the stage's legalization calls search
# 100 um along the rows and 60 um across them.
if {[info commands ::mau_detailed_placement] eq ""} {
  rename ::detailed_placement ::mau_detailed_placement
  proc ::detailed_placement {args} {
    ::mau_detailed_placement -max_displacement {100 60} {*}$args
  }
}
