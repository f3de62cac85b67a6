# The platform estimates clock wires at the stock RC (about 51 ohm/um). The trunks are
# routed on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# Every SRAM clock pin stays on its own clock gate. Taken off their gates for the build and
# put back after it, the SRAMs were clocked about 600 ps after the registers.

# clock gates by region
# A stage gate's registers span the whole length, and a tree below a gate at one end
# arrives far from the others. Each gate is cloned into every region of the length that
# holds its registers, so that the gates stand beside their registers and the spine runs
# the long distance above them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set regions 4
set region_width [expr {double([$core dx]) / $regions}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set region [expr {min($regions - 1, int(($x - [$core xMin]) / $region_width))}]
    dict lappend sinks $region $iterm
  }
  if {[dict size $sinks] < 2} continue

  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region iterms} $sinks {llength $iterms}]] 0]
  dict for {region iterms} $sinks {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    if {$region == $largest} {
      $gate setLocation $x $y
      continue
    }

    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$region"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_region$region"]
    [$clone findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "cts_prepare: $clones clock gate clones"

# spine
# clk runs from its pin to the middle of the length and splits there twice, so that each
# region's tap is as far from the pin as every other. The taps stand in the middle of the
# logic band below the macro row, and buffers are about 140 um apart up to the centre.
# Beyond the centre they are about 70 um apart, and each region's taps hang on a buffer of
# their own. Extracted, the longer legs there were up to 10 ps slower or faster than
# placement estimated, and in run b7 they put tap 2 21 ps later than tap 0 against the
# estimate. Legs under 40 um stayed within 2 ps.
source [file join [file dirname [info script]] clock_tree.tcl]
set spine_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set spine_y [expr {([$core yMin] + $band_top) / 2}]
set middle [expr {[$core xMin] + [$core dx] / 2}]

set clock_net [$block findNet clk]
set clock_sinks [$clock_net getITerms]
set pin_y [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin]
set root [clock_tree_buffer clock_spine_root $spine_master [expr {[$core xMin] + 2000}] $pin_y $clock_net]
set trunk [clock_tree_buffer clock_spine_trunk $spine_master [expr {$middle / 2}] $spine_y $root]
set center [clock_tree_buffer clock_spine_center $spine_master $middle $spine_y $trunk]
set taps {}
set sram_taps {}
foreach half {0 1} {
  set branch_x [expr {[$core xMin] + (2 * $half + 1) * $region_width}]
  set arm [clock_tree_buffer clock_spine_arm$half $spine_master [expr {($middle + $branch_x) / 2}] $spine_y $center]
  set branch [clock_tree_buffer clock_spine_branch$half $spine_master $branch_x $spine_y $arm]
  foreach region [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set tap_x [expr {[$core xMin] + ($region + 0.5) * $region_width}]
    set feed [clock_tree_buffer clock_spine_feed$region $spine_master $tap_x $spine_y $branch]
    lappend taps [clock_tree_buffer clock_spine_tap$region $spine_master $tap_x $spine_y $feed]
    lappend sram_taps [clock_tree_buffer clock_spine_sram_tap$region $spine_master $tap_x $band_top $feed]
  }
}

# The spine's upper nets take a rule of their own on M4 to M7. The global router keeps only
# nets with a rule to the clock layers, and without one it ran 144 um of the centre net on M2
# and M3, with 106 ps of wire delay and 314 ps of slew. The rule doubles the spacing and keeps
# the layers' own widths. At double width the spine's nets held 58 of the detailed router's
# violations after iteration 5 of run a16 and still 30 of 60 after iteration 10, all 24
# rect-only violations among them (M4 and M5, where a wide wire meets a via); iteration 11
# cleared none. The tree is sized for M5 at its own width (set_wire_rc above).
create_ndr -name clock_spine -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net {clock_spine_root_net clock_spine_trunk_net clock_spine_center_net clock_spine_arm0_net clock_spine_arm1_net
             clock_spine_branch0_net clock_spine_branch1_net clock_spine_feed0_net clock_spine_feed1_net
             clock_spine_feed2_net clock_spine_feed3_net} {
  assign_ndr -ndr clock_spine -net $net
}

# The SRAM clock gates take taps of their own at the foot of the macro row. Behind the
# registers' tap, whose tree holds many gates, the east SRAMs were clocked up to 115 ps
# after the registers' mean, and no delay buffer can make a branch earlier.
foreach iterm $clock_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set region [expr {min($regions - 1, max(0, int(($x - [$core xMin]) / $region_width)))}]
  set tap [lindex $taps $region]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set macros 0
    set loads 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      incr loads
      if {[[[$load getInst] getMaster] isBlock]} {
        incr macros
      }
    }
    if {$loads > 0 && $macros == $loads} {
      set tap [lindex $sram_taps $region]
    }
  }
  $iterm disconnect
  $iterm connect $tap
}

# SRAM clock gates beside their pins
# Each SRAM's clock pin lies at the top of its pin edge, about 40 um above the foot of the
# macro row. Its gate is moved into the channel beside that pin, so that the tap's buffers
# drive the long wire and the gate drives only its pin. Left where the placer put it, bank
# 4's gate took 222 ps and its wire 108 ps (run a11). Legalization after the tree moves it
# to the nearest free site.
# The gate is sized here, before the tree is built and trimmed, since repair never sizes
# clock gates: an ICGx1 drove the 25 fF clock pin with 384 ps of slew at SS (run a18), and
# sized up only in the ECO stage it clocked the SRAMs about 80 ps earlier than the trim had
# set them (run b7).
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
set halo [ord::microns_to_dbu 1.08]
set sram_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set macro_pin ""
  set others 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    if {[[[$load getInst] getMaster] isBlock]} {
      set macro_pin $load
    } else {
      incr others
    }
  }
  if {$macro_pin eq "" || $others > 0} continue
  $gate swapMaster $sram_gate_master
  set pin_box [$macro_pin getBBox]
  set macro_box [[$macro_pin getInst] getBBox]
  set gate_width [[$gate getMaster] getWidth]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $halo - $gate_width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
  set y [expr {min($y, [$core yMax] - $row_height)}]
  $gate setLocation $x $y
  incr sram_gates
}
puts "cts_prepare: $sram_gates SRAM clock gates sized to [$sram_gate_master getName] beside their clock pins"

# The tree builder then builds below each tap and each clock gate only, and leaves the
# spine as it stands.
set clock_nets {}
foreach net [concat $taps $sram_taps] {
  lappend clock_nets [$net getName]
}
lappend clock_nets rp_clk
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set gated [[$gate findITerm GCLK] getNet]
    if {[llength [$gated getITerms]] > 2} {
      lappend clock_nets [$gated getName]
    }
  }
}
# The tree's own nets take no rule. With the builder's default (double spacing on every
# layer, M2 and M3 too) 445 nets carried a rule, and 21 of the 60 violations that the
# detailed router of run a16 could not clear lay on them, most where the region roots meet
# the cells' pins on M2 beside the spine.
# Leaf clusters span at most 25 um, not the builder's 50: in run a18 one leaf ran 28 um
# from its BUFx24 to output_buffer.ready_registered, whose clock pin then saw 61.1 ps of
# slew at TT (limit 60 ps).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 25 -repair_clock_nets -apply_ndr none \
  -clk_nets [join $clock_nets " "]]
