set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc fail {message} {
  puts stderr "views-compare: FAIL: $message"
  exit 1
}

proc flow_setting {name} {
  if {[catch {exec make --no-print-directory -C $::flow_home DESIGN_CONFIG=$::root/flow/config.mk print-$name 2>@1} output]
      || ![regexp -line "^$name: *(.*)$" $output -> value]} {
    fail "the flow's $name could not be read"
  }
  return $value
}

if {![info exists ::env(SIDE)]} {
  fail "SIDE is not set"
}
set side $::env(SIDE)
switch $side {
  flat { set needed {ODB VIEWS WORK REVISION CORNER MODE} }
  view { set needed {VIEWS WORK REVISION CORNER MODE} }
  table { set needed {TABLES OUT} }
  default { fail "unknown side $side" }
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$side ne "table"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set model $::env(VIEWS)/mau_$::env(REVISION)_${corner}_$mode
  set spef $::env(VIEWS)/mau_$::env(REVISION)_$corner.spef
  set model_sdc $::env(WORK)/mau_model.sdc
  set flat_figures $::env(WORK)/compare_flat_${corner}_$mode.tsv
  set wrapper $::env(WORK)/mau_view.v
}

# port groups
# Each group is functional, scan or reset. The model of a functional group may be at most
# 10 ps pessimistic, and no group may be optimistic by more than 1 ps.
set groups {
  hv_in        in  functional {hv_in_valid hv_in_data[*]}
  hv_out_ready in  functional {hv_out_ready}
  rp_request   in  functional {rp_req rp_write rp_addr[*] rp_wdata[*]}
  scan_in      in  scan       {scan_en scan_in[*]}
  rst_n        in  reset      {rst_n}
  rp_rst_n     in  reset      {rp_rst_n}
  hv_in_ready  out functional {hv_in_ready}
  hv_out       out functional {hv_out_valid hv_out_data[*]}
  counters     out functional {cnt0_* cnt1_*}
  rp_response  out functional {rp_ack rp_rdata[*]}
  scan_out     out scan       {scan_out[*]}
}
set optimism_limit 1.0
set pessimism_limit 10.0

# Worst slack in ps of the paths from (in) or to (out) a port group, and the port on it.
proc worst {direction patterns check} {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    fail "no port matches $patterns"
  }
  set through [expr {$direction eq "in" ? "-from" : "-to"}]
  set found {}
  foreach end [find_timing_paths $through $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {[llength $found] && $slack >= [lindex $found 0]} continue
    set pin [sta::get_property $end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
    set found [list $slack [get_full_name $pin]]
  }
  return $found
}

proc figures {} {
  set rows {}
  foreach {group direction class patterns} $::groups {
    foreach check {max min} {
      set result [worst $direction $patterns $check]
      if {![llength $result]} {
        lappend rows [list $group $direction $check none -]
      } else {
        lappend rows [list $group $direction $check [format %.1f [lindex $result 0]] [lindex $result 1]]
      }
    }
  }
  return $rows
}

proc read_constraints {} {
  if {![file exists $::model_sdc]} {
    fail "$::model_sdc missing (make views writes it)"
  }
  set ::env(SIGNOFF_MODE) $::mode
  read_sdc $::model_sdc
  set_propagated_clock [all_clocks]
}

switch $side {
  flat {
    # flat timing of the final database
    foreach file [list $::env(ODB) $spef] {
      if {![file exists $file]} {
        fail "$file missing"
      }
    }
    switch $corner {
      SS { set libraries [flow_setting SLOW_LIB_FILES] }
      TT { set libraries [concat [flow_setting TC_NLDM_LIB_FILES] [flow_setting ADDITIONAL_LIBS]] }
      FF { set libraries [flow_setting FAST_LIB_FILES] }
      default { fail "unknown corner $corner" }
    }
    foreach library $libraries {
      read_liberty $library
    }
    read_db $::env(ODB)
    read_spef $spef
    read_constraints

    # every signal port but the clocks in exactly one group
    set grouped {}
    foreach {group direction class patterns} $groups {
      foreach port [get_ports -quiet $patterns] {
        set name [get_full_name $port]
        if {[dict exists $grouped $name]} {
          fail "$name is in groups [dict get $grouped $name] and $group"
        }
        dict set grouped $name $group
      }
    }
    foreach port [get_ports *] {
      if {[sta::port_direction $port] in {power ground}} continue
      if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
      if {![dict exists $grouped [get_full_name $port]]} {
        fail "[get_full_name $port] is in no port group"
      }
    }

    set handle [open $flat_figures w]
    foreach row [figures] {
      puts $handle [join $row \t]
    }
    close $handle
  }

  view {
    # the model in place of the block, under the same constraints
    # The late library serves the max paths and the early one the min paths. The model's
    # arcs carry the block's derates, so its cell is taken out of the constraints' derates.
    foreach file [list ${model}_late.lib ${model}_early.lib $wrapper $flat_figures] {
      if {![file exists $file]} {
        fail "$file missing"
      }
    }
    read_liberty -max ${model}_late.lib
    read_liberty -min ${model}_early.lib
    read_verilog $wrapper
    link_design mau_view
    read_constraints
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */mau]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */mau]

    set flat {}
    set handle [open $flat_figures]
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] group direction check slack port
      dict set flat $group,$check [list $slack $port]
    }
    close $handle

    set handle [open $::env(WORK)/compare_${corner}_$mode.tsv w]
    foreach row [figures] {
      lassign $row group direction check slack port
      lassign [dict get $flat $group,$check] flat_slack flat_port
      set check [expr {$check eq "max" ? "setup" : "hold"}]
      puts $handle [join [list $::env(REVISION) $corner $mode $group $direction $check $flat_slack $slack $flat_port] \t]
    }
    close $handle
  }

  table {
    # both checks of a group on one line
    set rows {}
    foreach table $::env(TABLES) {
      if {![file exists $table]} {
        fail "$table missing"
      }
      set handle [open $table]
      while {[gets $handle line] >= 0} {
        lassign [split $line \t] revision corner mode group direction check flat_slack slack port
        dict set rows [list $revision $corner $mode $group $direction] $check [list $flat_slack $slack $port]
      }
      close $handle
    }
    set class_of {}
    foreach {group direction class patterns} $groups {
      dict set class_of $group $class
    }

    # Optimism is the view's slack above flat's, pessimism the view's slack below it. A
    # check that only flat timing makes is counted as optimistic without bound, and one
    # that only the view makes as pessimistic without bound. A group without a timed path
    # fails too, except for the resets' hold, which the constraints leave out.
    set line_format "%-8s %-6s %-5s %-12s %-3s %9s %9s %9s %9s   %9s %9s %9s %9s  %s"
    set lines [list [format $line_format revision corner mode group "" setup setup setup setup hold hold hold hold worst] \
      [format $line_format "" "" "" "" ports flat view optimism pessimism flat view optimism pessimism "port (flat)"]]
    set failures {}
    set largest {}
    dict for {key checks} $rows {
      lassign $key revision corner mode group direction
      set class [dict get $class_of $group]
      set cells {}
      foreach check {setup hold} {
        lassign [dict get $checks $check] flat_slack slack port
        if {$flat_slack eq "none" && $slack eq "none"} {
          if {$class ne "reset" || $check ne "hold"} {
            lappend failures "$revision $corner $mode $group $check: flat timing times no path, so the model cannot be judged"
          }
          lappend cells - - - -
          continue
        }
        if {$slack eq "none"} {
          set optimism inf
          set pessimism 0.0
        } elseif {$flat_slack eq "none"} {
          set optimism 0.0
          set pessimism inf
        } else {
          set optimism [expr {max(0.0, $slack - $flat_slack)}]
          set pessimism [expr {max(0.0, $flat_slack - $slack)}]
        }
        set place "$revision $corner $mode $group $check"
        if {$optimism > $optimism_limit} {
          lappend failures "$place: the model is optimistic by [format %.1f $optimism] ps (limit $optimism_limit ps)"
        }
        if {$class eq "functional" && $pessimism > $pessimism_limit} {
          lappend failures "$place: the model of a functional group is pessimistic by [format %.1f $pessimism] ps (limit $pessimism_limit ps)"
        }
        foreach {kind value} [list optimism $optimism pessimism $pessimism] {
          set largest_key [list $class $kind]
          if {![dict exists $largest $largest_key] || $value > [lindex [dict get $largest $largest_key] 0]} {
            dict set largest $largest_key [list $value $place]
          }
        }
        lappend cells $flat_slack $slack [format %.1f $optimism] [format %.1f $pessimism]
      }
      lappend lines [format $line_format $revision $corner $mode $group $direction {*}$cells [lindex [dict get $checks setup] 2]]
    }

    lappend lines "" "largest of each class of port group:"
    foreach class {functional scan reset} {
      foreach kind {optimism pessimism} {
        if {[dict exists $largest [list $class $kind]]} {
          lassign [dict get $largest [list $class $kind]] value place
          lappend lines [format "  %-10s %-9s %7.1f ps  %s" $class $kind $value $place]
        } else {
          lappend lines [format "  %-10s %-9s     none" $class $kind]
        }
      }
    }
    lappend lines ""
    foreach failure $failures {
      lappend lines "FAIL: $failure"
    }
    if {[llength $failures]} {
      lappend lines "views-compare: FAIL, [llength $failures] checks of port groups beyond their limits"
    } else {
      lappend lines "views-compare: PASS, no group optimistic by more than $optimism_limit ps and no functional group pessimistic by more than $pessimism_limit ps"
    }

    set handle [open $::env(OUT) w]
    puts $handle "worst slack in ps from and to each port group, port delays counted from the clock port (scripts/views_compare.tcl)"
    puts $handle [join $lines \n]
    close $handle
    if {[llength $failures]} {
      exit 1
    }
  }
}
