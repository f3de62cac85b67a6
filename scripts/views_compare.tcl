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
  flat { set needed {ODB VIEWS WORK REVISION CORNER} }
  view { set needed {VIEWS WORK REVISION CORNER} }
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
  set prefix $::env(VIEWS)/mau_$::env(REVISION)_$corner
  set model_sdc $::env(WORK)/mau_model_$corner.sdc
  set flat_figures $::env(WORK)/compare_flat_$corner.tsv
  set wrapper $::env(WORK)/mau_view.v
}

# port groups of the func constraints
set groups {
  hv_in        in  {hv_in_valid hv_in_data[*]}
  hv_out_ready in  {hv_out_ready}
  rp_request   in  {rp_req rp_write rp_addr[*] rp_wdata[*]}
  scan_in      in  {scan_in[*]}
  rst_n        in  {rst_n}
  rp_rst_n     in  {rp_rst_n}
  hv_in_ready  out {hv_in_ready}
  hv_out       out {hv_out_valid hv_out_data[*]}
  counters     out {cnt0_* cnt1_*}
  rp_response  out {rp_ack rp_rdata[*]}
  scan_out     out {scan_out[*]}
}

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
  foreach {group direction patterns} $::groups {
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
  set ::env(SIGNOFF_MODE) func
  read_sdc $::model_sdc
  set_propagated_clock [all_clocks]
}

switch $side {
  flat {
    # flat timing of the final database
    foreach file [list $::env(ODB) $prefix.spef] {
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
    read_spef $prefix.spef
    read_constraints

    set handle [open $flat_figures w]
    foreach row [figures] {
      puts $handle [join $row \t]
    }
    close $handle

    # wrapper for the abstract, with the block's ports as buses
    set widths {}
    set order {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set port [$bterm getName]
      if {![regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
        set base $port
        set bit ""
      }
      if {![dict exists $widths $base]} {
        lappend order $base
        dict set widths $base [list [string tolower [$bterm getIoType]] $bit $bit]
      } elseif {$bit ne ""} {
        lassign [dict get $widths $base] io low high
        dict set widths $base [list $io [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      }
    }
    set handle [open $wrapper w]
    puts $handle "module mau_view ([join $order {, }]);"
    set connections {}
    foreach base $order {
      lassign [dict get $widths $base] io low high
      set range [expr {$low eq "" ? "" : " \[$high:$low\]"}]
      puts $handle "  $io$range $base;"
      lappend connections ".$base\($base\)"
    }
    puts $handle "  mau view ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
  }

  view {
    # the Liberty view in place of the block, under the same constraints
    foreach file [list $prefix.lib $wrapper $flat_figures] {
      if {![file exists $file]} {
        fail "$file missing"
      }
    }
    read_liberty $prefix.lib
    read_verilog $wrapper
    link_design mau_view
    read_constraints

    set flat {}
    set handle [open $flat_figures]
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] group direction check slack port
      dict set flat $group,$check [list $slack $port]
    }
    close $handle

    set handle [open $::env(WORK)/compare_$corner.tsv w]
    foreach row [figures] {
      lassign $row group direction check slack port
      lassign [dict get $flat $group,$check] flat_slack flat_port
      if {$slack eq "none" || $flat_slack eq "none"} {
        set difference -
      } else {
        set difference [format %.1f [expr {$slack - $flat_slack}]]
      }
      set check [expr {$check eq "max" ? "setup" : "hold"}]
      puts $handle [join [list $::env(REVISION) $corner $group $direction $check $flat_slack $slack $difference $flat_port] \t]
    }
    close $handle
  }

  table {
    # both checks of a group on one line, then the largest difference of each kind
    set rows {}
    foreach table $::env(TABLES) {
      if {![file exists $table]} {
        fail "$table missing"
      }
      set handle [open $table]
      while {[gets $handle line] >= 0} {
        lassign [split $line \t] revision corner group direction check flat_slack slack difference port
        dict set rows [list $revision $corner $group $direction] $check [list $flat_slack $slack $difference $port]
      }
      close $handle
    }

    # The resets are bounded by set_max_delay -ignore_clock_latency, which the view can
    # only hold as a setup arc against the clock, so they are summed up apart.
    set resets {rst_n rp_rst_n}
    set line_format "%-8s %-6s %-13s %-5s %11s %11s %11s %11s %11s %11s  %s"
    set lines [list [format $line_format revision corner group ports setup_flat setup_view setup_diff \
      hold_flat hold_view hold_diff worst_port_flat]]
    set largest {}
    set by_corner {}
    dict for {key checks} $rows {
      lassign $key revision corner group direction
      set cells {}
      foreach check {setup hold} {
        lassign [dict get $checks $check] flat_slack slack difference port
        lappend cells $flat_slack $slack $difference
        if {$difference eq "-"} continue
        set kind [expr {$group in $resets ? "reset $check" : "$direction $check"}]
        if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
          dict set largest $kind [list $difference $revision $corner $group $flat_slack $slack]
        }
        set place [list $revision $corner $kind]
        if {![dict exists $by_corner $place] || abs($difference) > abs([lindex [dict get $by_corner $place] 0])} {
          dict set by_corner $place [list $difference $group]
        }
      }
      lappend lines [format $line_format $revision $corner $group $direction {*}$cells [lindex [dict get $checks setup] 3]]
    }

    set kinds {{in setup} {in hold} {out setup} {out hold} {reset setup}}
    lappend lines "" "largest difference of each revision and corner:"
    set summary_format "%-8s %-6s %-20s %-20s %-20s %-20s %s"
    lappend lines [format $summary_format revision corner {*}$kinds]
    foreach revision [lsort -unique [lmap place [dict keys $by_corner] {lindex $place 0}]] {
      foreach corner {SS TT FF} {
        set cells {}
        foreach kind $kinds {
          if {[dict exists $by_corner [list $revision $corner $kind]]} {
            lassign [dict get $by_corner [list $revision $corner $kind]] difference group
            lappend cells [format "%+.1f %s" $difference $group]
          } else {
            lappend cells -
          }
        }
        if {[lsort -unique $cells] ne "-"} {
          lappend lines [format $summary_format $revision $corner {*}$cells]
        }
      }
    }

    lappend lines "" "largest differences (diff is view minus flat, above 0 where the view is optimistic):"
    foreach kind $kinds {
      if {![dict exists $largest $kind]} {
        lappend lines [format "  %-12s none" $kind]
        continue
      }
      lassign [dict get $largest $kind] difference revision corner group flat_slack slack
      lappend lines [format "  %-12s %+7.1f  %s %s %s (flat %s, view %s)" $kind $difference $revision $corner $group $flat_slack $slack]
    }
    set handle [open $::env(OUT) w]
    puts $handle "worst slack in ps from and to each port group, func mode, port delays counted from the clock port"
    puts $handle [join $lines \n]
    close $handle
  }

  default {
    fail "unknown side $side"
  }
}
