# Shared by the sessions of the ECO stage (flow/eco_extract.tcl, flow/eco_clock.tcl,
# flow/eco.tcl, flow/eco_route.tcl, flow/eco_report.tcl, flow/eco_swap.tcl,
# flow/eco_swap_apply.tcl).

source $::env(SCRIPTS_DIR)/load.tcl

# Loads a database of the stage, as the flow's load_design does but without constraints:
# a session that times reads its parasitics first (eco_read_spef or eco_extract) and the
# constraints after them (eco_constrain).
proc eco_load {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
  # The repairs choose from the same cells as every stage before them.
  if {![env_var_exists_and_non_empty DONT_USE_CELLS]} {
    error "eco: DONT_USE_CELLS is not set"
  }
  set_dont_use $::env(DONT_USE_CELLS)
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

# The constraints of the built tree, as the clock tree stage reads them. Each port delay
# counts from the clock pin of the register nearest the mean clock arrival, which the SDC
# chooses on the parasitics loaded when it is read, and OpenSTA can't move an input delay
# to another reference pin later. The sessions of run b9 read the SDC before the
# extraction: they chose their reference on wireless clock nets, a register whose clock
# came 11.7 ps after the one that sign-off, which reads the extraction first, chose at FF,
# and read +4.8 ps of hold on scan_in[5] to pipeline.match[2].bank.read_key[4]/SI, where
# sign-off read -6.9 ps. Read after the extraction, the same SDC read -7.4 ps there with
# both corners loaded and -6.9 ps with FF alone.
proc eco_constrain {} {
  set ::clock_tree_built 1
  source $::env(MAU_SDC)
  set_propagated_clock [all_clocks]
}

# Extraction of the routed layout. OpenRCX rewrites the wires that it reads, and the
# detailed router found 51 routed nets of a test block broken ('pin not visited') in a
# database written after extraction, so no session writes the database after it has
# extracted. The extraction corner is defined here and nowhere earlier: a database written
# after define_process_corner in a session under jemalloc cannot be read back (ORD-0054,
# reproduced on run a18's filled database), and without jemalloc it carries the corner.
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  eco_read_spef $name
}

# Reads the parasitics at every corner of the flow.
proc eco_read_spef {name} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  if {![file exists $spef]} {
    error "eco: $spef is missing"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Reads the parasitics at every corner again for every net but those named in skip (a dict
# whose keys are net names). The resizer times a net that it touches from the net's global
# route from then on, also where it undoes the change: in a trial of this stage on run
# b9's database, hold repair tried buffers on scan_in[5] and its next net and took them out
# again, and those two nets, whose global routes carry 18.1 fF against 7.1 fF extracted,
# then gave pipeline.match[2].bank.read_key[4]/SI +10.5 ps where the extraction gives
# -7.3 ps, so the endpoint was left alone and read -7.4 ps after routing. Nets whose pins the
# repairs changed are in skip and keep the resizer's estimate; the rest are read from a copy
# of the extraction without them.
proc eco_read_spef_except {name skip} {
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  set kept $::env(RESULTS_DIR)/5_4_eco_${name}_kept.spef
  if {![file exists $spef]} {
    error "eco: $spef is missing"
  }
  set in [open $spef]
  set out [open $kept w]
  set dropped {}
  set nets 0
  set skipped 0
  set skipping 0
  while {[gets $in line] >= 0} {
    if {$skipping} {
      if {$line eq "*END"} {
        set skipping 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      incr nets
      set ref [lindex [split $line " "] 1]
      if {[dict exists $dropped $ref] || [dict exists $skip [string map {\\ {}} $ref]]} {
        incr skipped
        set skipping 1
        continue
      }
    } elseif {$nets == 0 && [regexp {^(\*[0-9]+) (\S+)$} $line -> ref net]} {
      if {[dict exists $skip [string map {\\ {}} $net]]} {
        dict set dropped $ref 1
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$nets == 0} {
    error "eco: $spef holds no net"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept
  }
  file delete $kept
  puts "eco: extraction read again for [expr {$nets - $skipped}] nets, $skipped changed nets keep their estimate"
}

proc eco_summary {label} {
  puts [format "eco: %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew and %d capacitance violations" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators
}

# Nets under the markers of a detailed router's report. A marker names its nets as
# 'net:NAME', with the database's escapes; supply nets are left alone, since only their
# neighbours can move.
proc eco_marker_nets {report} {
  if {![file exists $report]} {
    error "eco: the detailed router's report $report is missing"
  }
  set block [ord::get_db_block]
  set nets {}
  set markers 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "violation"} {
      incr markers
    }
    if {[lindex $words 0] ne "srcs:"} continue
    foreach src [lrange $words 1 end] {
      if {![string match net:* $src]} continue
      set name [string range $src 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: marker net $name of $report is not in the database"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets $name $net
    }
  }
  close $stream
  puts "eco: $markers markers in [file tail $report], on [dict size $nets] signal nets"
  set ::eco_markers $markers
  return $nets
}

# Routed nets with a wire point on a gcell line inside one of their own pins.
# The detailed router cuts every wire at the edges of its work tiles, which lie on gcell
# lines, and the cut stays in the database as a path point. A routing run that starts from
# routed nets builds every tile of its first iterations from those wires and takes each pin
# that a wire end touches, and it stops with DRT-1231 when none of that pin's access points
# lies in the tile. Run a18's ECO met this on three scan pins whose wires the route stage
# had cut on the pin itself, at x = 263.340, 375.060 and 247.380 um.
proc eco_seam_nets {block} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set on_x($x) 1
  }
  foreach y [$grid getGridY] {
    set on_y($y) 1
  }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $decoder begin $wire
    set found 0
    while {!$found} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } else {
        continue
      }
      if {![info exists on_x($x)] && ![info exists on_y($y)]} continue
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set nets [$net getName] $net
          set found 1
          break
        }
      }
    }
  }
  return $nets
}
