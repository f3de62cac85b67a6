# Scan chains are traced on the loaded database through buffers and inverters only. Every
# ASAP7 scan flop has only an inverted output (QN), so each flop inverts its chain once.

proc scan_repeater {master} {
  if {[regexp {^(BUF|HB\d|CKBUF)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return ""
}

proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return [list none ""]
}

# Spare flops (spare_<group>_flop) are scan flops that no chain holds. A flop counts as a
# spare only under that name with every input on a tie cell's net and its output open, so
# that no scan net can reach it and it feeds nothing.
proc scan_spare {inst} {
  if {![regexp {^spare_\d+_} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    lassign [scan_driver $net] kind driver
    if {$kind ne "inst"} {
      return 0
    }
    foreach driver_mterm [[$driver getMaster] getMTerms] {
      if {[$driver_mterm getSigType] ni {POWER GROUND} && [$driver_mterm getIoType] eq "INPUT"} {
        return 0
      }
    }
  }
  return 1
}

# clock port of a flop, through repeaters and clock gates
proc scan_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return "unconnected"
    }
    lassign [scan_driver [$iterm getNet]] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[scan_repeater $master] ne ""} {
      set iterm [$driver findITerm A]
    } else {
      return "cell $master"
    }
  }
  return "too deep"
}

# scan inputs and scan_out ports reached from a net, with the inversions on the way
proc scan_targets {net inverted} {
  set targets {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend targets [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend targets [list flop $inst $inverted]
    } elseif {$pin eq "A" && [set inversion [scan_repeater $master]] ne ""} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend targets {*}[scan_targets [$output getNet] [expr {$inverted ^ $inversion}]]
      }
    }
  }
  return $targets
}

# chain number -> length, inverted, clocks, end, error
proc scan_chains {block} {
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set clocks {}
    set error ""
    set end ""
    while {$net ne "NULL" && $error eq "" && $end eq ""} {
      set targets [scan_targets $net $inverted]
      if {[llength $targets] != 1} {
        set error "[llength $targets] scan targets after $length flops"
        break
      }
      lassign [lindex $targets 0] kind target inverted
      if {$kind eq "port"} {
        set end $target
        break
      }
      incr length
      set inverted [expr {!$inverted}]
      set clock [scan_clock $target]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      if {$length > 100000} {
        set error "loop"
        break
      }
      set output [$target findITerm QN]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    if {$end ne "scan_out\[$chain\]" && $error eq ""} {
      set error "ends at '$end'"
    }
    if {$error eq ""} {
      dict set chains $chain [dict create length $length inverted $inverted clocks $clocks]
    } else {
      puts "scan chain $chain: $error"
    }
  }
  return $chains
}
