set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc fail {message} {
  puts stderr "integration timing: FAIL: $message"
  exit 1
}

proc flow_setting {name} {
  if {[catch {exec make --no-print-directory -C $::flow_home DESIGN_CONFIG=$::root/flow/config.mk print-$name 2>@1} output]
      || ![regexp -line "^$name: *(.*)$" $output -> value]} {
    fail "the flow's $name could not be read"
  }
  return $value
}

foreach name {ODB SPEF CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SPEF)] {
  if {![file exists $file]} {
    fail "$file missing"
  }
}
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# one corner, with the flow's libraries of that corner
switch $corner {
  SS { set libraries [flow_setting SLOW_LIB_FILES] }
  TT { set libraries [concat [flow_setting TC_NLDM_LIB_FILES] [flow_setting ADDITIONAL_LIBS]] }
  FF { set libraries [flow_setting FAST_LIB_FILES] }
  default { fail "unknown corner $corner" }
}
if {[llength $libraries] == 0} {
  fail "no libraries for the $corner corner"
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The port delays refer to the register nearest the mean clock arrival only once the
# tree counts as built, so the flag is set before the constraints are read.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/mau.sdc
set_propagated_clock [all_clocks]

# clock arrivals
# As in the skew script, each clock pin takes the mean of its early and late arrival, and
# clock gates are left out. The SRAM clock pins are counted apart.
set handle [open $out/clocks.tsv w]
foreach clock {clk rp_clk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at [get_full_name $pin] in the $corner corner"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} {
      lappend macros $arrival
    } elseif {![string match ICG* [$master getName]]} {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    fail "$clock reaches no register in the $corner corner"
  }
  foreach {group values} [list registers $registers sram $macros] {
    if {[llength $values] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [join [list $clock $group [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values]] \t]
  }
  puts $handle [join [list $clock budget_mean 0 0 [mean_clock_arrival $clock] 0] \t]
}
close $handle

proc json_report {file args} {
  sta::redirect_file_begin $file
  report_checks -format json {*}$args
  sta::redirect_file_end
}

# port groups of the func constraints
set groups {
  hv_in        in  {hv_in_valid hv_in_data[*]}
  hv_out_ready in  {hv_out_ready}
  rp_request   in  {rp_req rp_write rp_addr[*] rp_wdata[*]}
  rst_n        in  {rst_n}
  rp_rst_n     in  {rp_rst_n}
  hv_in_ready  out {hv_in_ready}
  hv_out       out {hv_out_valid hv_out_data[*]}
  counters     out {cnt0_* cnt1_*}
  rp_response  out {rp_ack rp_rdata[*]}
}

# worst paths
# Setup is reported at the slow corner and hold at the fast one, each with one path for
# every endpoint.
switch $corner {
  SS { set check max }
  FF { set check min }
  default { set check "" }
}
if {$check ne ""} {
  json_report $out/paths.json -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack
  foreach {group direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      fail "no port matches $patterns"
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    json_report $out/port_$group.json -path_delay $check $side $ports -group_path_count 1 -endpoint_path_count 1
  }
}

# layout
# The outline, the pins and the cells by threshold voltage are taken once, at the slow
# corner's session.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set handle [open $out/layout.tsv w]
  foreach {name box} [list die $die core $core] {
    puts $handle [join [list $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \t]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [join [list pin [$bterm getName] [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \t]
      }
    }
  }

  # The ASAP7 cell name ends in its flavor, as the Vt share script reads it. Fill cells
  # are left out.
  foreach flavor {SL L R macro} {
    set count($flavor) 0
    set area($flavor) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
      set flavor macro
    } elseif {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
      fail "[$inst getName] ([$master getName]) has no known flavor"
    }
    incr count($flavor)
    set area($flavor) [expr {$area($flavor) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  foreach flavor {SL L R macro} {
    puts $handle [join [list cells $flavor $count($flavor) $area($flavor)] \t]
  }
  close $handle
}
puts "integration timing: $corner done"
