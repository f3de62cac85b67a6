set db [ord::get_db]
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/1_scan_chains.rpt

proc plain_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  return $name
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net back through buffers and clock gates to its port.
proc clock_port {net} {
  global clock_port_of
  set start [$net getName]
  if {[info exists clock_port_of($start)]} {
    return $clock_port_of($start)
  }
  while {1} {
    foreach bterm [$net getBTerms] {
      set clock_port_of($start) [$bterm getName]
      return [$bterm getName]
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master"
    }
  }
}

# flops
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQNx* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others] > 0} {
  error "scan: [llength $others] sequential cells have no scan twin: [lrange $others 0 4]"
}

# chain order
# Chains follow the containers from west to east, and within a container the pipeline
# stages in order, so that a chain stays in a few columns of the band. The column is
# taken from the register's name: a vector bit's container, an ALU's container, or the
# column below an exact-match bank in the macro row. Configuration and the register port
# sit at the west end, the counter lanes at the east end, and the rest of the control
# at the middle.
set match_bank_column {0.6 3.8 7.0 10.2 13.5 15.3 22.1 25.3 28.5 31.7 33.1 35.0}
set stages {input_buffer xb hs em cm rs ad op ex return output_buffer}

foreach inst $flops {
  set name [plain_name [$inst getName]]
  regsub {\[\d+\]$} $name {} bus
  incr bus_width($bus)
}

set clk_flops {}
set rp_clk_flops {}
foreach inst $flops {
  set name [plain_name [$inst getName]]
  regsub {\[\d+\]$} $name {} bus
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit

  if {[regexp {^(configuration|register_port|[a-z_]*reset_sync)\.} $name]} {
    set column -1
  } elseif {[regexp {\.lane\d+\.} $name]} {
    set column 36
  } elseif {[regexp {container\[(\d+)\]} $name -> container]} {
    set column $container
  } elseif {[regexp {match\[(\d+)\]} $name -> bank]} {
    set column [lindex $match_bank_column $bank]
  } elseif {$bus_width($bus) >= 256 && $bus_width($bus) % 32 == 0} {
    set column [expr {$bit * 32 / $bus_width($bus)}]
  } else {
    set column 18
  }

  set stage [llength $stages]
  foreach prefix $stages {
    if {[regexp "(^|\\.)${prefix}(_|\\.)" $name]} {
      set stage [lsearch $stages $prefix]
      break
    }
  }
  if {[regexp {\.hash_} $name]} {
    set stage [lsearch $stages hs]
  } elseif {[regexp {\.read_key} $name]} {
    set stage [lsearch $stages em]
  } elseif {[regexp {\.operand\.} $name]} {
    set stage [lsearch $stages op]
  }

  # Synchronizer stages keep their order along the chain.
  regsub {_sync\.first$} $name {_sync.stage[0]} name
  regsub {_sync\.data_out$} $name {_sync.stage[1]} name
  regsub {_sync\.reset_stage\[} $name {_sync.stage[} name

  set key "[format %06.2f [expr {$column + 1.0}]] [format %02d $stage] $name"
  if {[info exists inst_of($key)]} {
    error "scan: [$inst getName] and $inst_of($key) take one place in the chain order"
  }
  set inst_of($key) [$inst getName]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq "clk"} {
    lappend clk_flops $key
  } elseif {$clock eq "rp_clk"} {
    lappend rp_clk_flops $key
  } else {
    error "scan: [$inst getName] is clocked from $clock"
  }
}
set clk_flops [lsort -dictionary $clk_flops]
set rp_clk_flops [lsort -dictionary $rp_clk_flops]

# A chain never ends on the first stage of a synchronizer, whose output must reach only
# the next stage. The cut then moves one register later.
proc first_stage {key} {
  return [regexp {_sync\.stage\[0\]$} $key]
}

set chain_count 15
set total [llength $clk_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  while {$end < $total && [first_stage [lindex $clk_flops [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $clk_flops $start [expr {$end - 1}]]
  set start $end
}
set last [expr {[llength $rp_clk_flops] - 1}]
if {[first_stage [lindex $rp_clk_flops $last]]} {
  set rp_clk_flops [linsert [lreplace $rp_clk_flops $last $last] end-1 [lindex $rp_clk_flops $last]]
}
lappend chains $rp_clk_flops

# scan flops
# Each flop is replaced by the scan flop of the same size and flavor under the same name.
# SDFH has only QN, like DFFHQN, so the function is kept and every chain inverts at
# each register.
set scan_en [port_net $block scan_en]
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan: no $scan_master_name for $name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_en
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
}

# chains
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $report_file w]
puts $report [format "%-6s %-7s %7s  %s" chain clock length "first, last"]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach key $members {
    set inst [$block findInst $inst_of($key)]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. The tie and its buffer go, and a new buffer drives the
  # port from the chain's last register.
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver [output_driver $out_net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $out_net} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set driver NULL
    foreach net $nets {
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins == 0} {
        odb::dbNet_destroy $net
      } elseif {$pins == 1 && [output_driver $net] ne "NULL"} {
        set driver [output_driver $net]
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set clock [expr {$chain < $chain_count ? "clk" : "rp_clk"}]
  puts $report [format "%-6d %-7s %7d  %s, %s" $chain $clock [llength $members] \
    [lindex [lindex $members 0] 2] [lindex [lindex $members end] 2]]
}
close $report
puts "scan: [llength $flops] flops in [llength $chains] chains"
puts [exec cat $report_file]

write_verilog $::env(RESULTS_DIR)/1_synth.v
