# Shared by the three sessions of the ECO stage (flow/eco_extract.tcl, flow/eco.tcl,
# flow/eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl

# Loads a database of the stage with the constraints of the built tree, as the clock tree
# stage reads them.
proc eco_load {odb} {
  load_design $odb 5_route.sdc
  set ::clock_tree_built 1
  source $::env(MAU_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
}

# Extraction of the routed layout. OpenRCX rewrites the wires that it reads, and the
# detailed router found 51 routed nets of a test block broken ('pin not visited') in a
# database written after extraction, so no session that extracts writes the database
# before it has extracted.
proc eco_extract {name} {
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

proc eco_summary {label} {
  puts [format "eco: %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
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
  return $nets
}
