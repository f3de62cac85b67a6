# clock pins of the registers on a clock
proc clock_tree_registers {clock} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {![llength $clocks] || [get_full_name $clocks] ne $clock} continue
    lappend registers $iterm
  }
  return $registers
}

proc clock_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock pins of the macros behind clock gates
proc clock_tree_macro_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver [clock_tree_driver $net]
      if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# clock gate above a register, or the clock port for an ungated one
proc clock_tree_gate {iterm} {
  set net [$iterm getNet]
  while {[set driver [clock_tree_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Arrivals are the late ones of the slowest corner loaded, which rank the pins as the
# mean of early and late does at that corner.
proc clock_tree_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc clock_tree_delay {iterm master} {
  set block [ord::get_db_block]
  set upper [$iterm getNet]
  set name "clock_delay_[incr ::clock_tree_delays]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
}

# Each pass puts delay buffers ahead of every clock gate, then every leaf driver, whose
# sinks arrive on average more than the tolerance before the target, one buffer for each
# step of delay that is missing and at least one.
proc clock_tree_trim {sinks levels target tolerance cell step passes {offsets {}}} {
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach level $levels {
    for {set pass 0} {$pass < $passes} {incr pass} {
      estimate_parasitics -placement
      set groups {}
      foreach iterm $sinks {
        if {$level eq "gate"} {
          set gate [clock_tree_gate $iterm]
          if {$gate eq ""} continue
          set input [$gate findITerm CLK]
        } else {
          set driver [clock_tree_driver [$iterm getNet]]
          set inst [$driver getInst]
          set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        }
        dict lappend groups $input [clock_tree_arrival $iterm]
      }
      set count 0
      dict for {input arrivals} $groups {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {$target + [clock_tree_offset $offsets [$input getInst]] - $mean}]
        if {$early > $tolerance} {
          for {set buffers 0} {$buffers < max(1, int($early / $step))} {incr buffers} {
            clock_tree_delay $input $master
            incr count
          }
        }
      }
      puts "clock_tree_trim: $level pass [expr {$pass + 1}], $count delay buffers"
      incr added $count
      if {$count == 0} break
    }
  }
  estimate_parasitics -placement
  return $added
}

# target offset of the region along the length that holds an instance
proc clock_tree_offset {offsets inst} {
  if {[llength $offsets] == 0} {
    return 0.0
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [lindex [$inst getLocation] 0]
  set region [expr {int([llength $offsets] * double($x - [$core xMin]) / [$core dx])}]
  return [lindex $offsets [expr {min([llength $offsets] - 1, max(0, $region))}]]
}

# target at a given fraction of the registers' arrivals
proc clock_tree_quantile {clock fraction} {
  set arrivals {}
  foreach iterm [clock_tree_registers $clock] {
    lappend arrivals [clock_tree_arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
}

proc clock_tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Register clock pins far from their leaf driver
# The tree builder hangs the registers of a small gated clock on the buffers of its H-tree.
# In run b8 one such BUFx24 of pipeline.match[2].bank.read_clk at x = 222 um drove six
# flops of pipeline.match[2].bank.read_key at x = 134 to 162 um, 60 to 88 um away, over
# 24 fF of wire, and their clock slew read up to 97.2 ps at TT against the 60 ps limit,
# while the other leaves' sinks lie within about 35 um of their drivers. Each register
# clock pin farther than the given distance (Manhattan) from its leaf driver moves onto a
# copy of that driver, fed from the driver's own input net and placed at the centre of a
# group of such pins that lie within that distance of the group's first pin. The copy
# stands at the driver's depth in the tree, so its pins keep their arrival: a trial that
# hung them on a new buffer below the driver put a lone port register 37 ps after the mean
# before the trim. Clock gates and macros keep their drivers (the spine's taps and the
# gates' copies stand far from them by design), and only buffer and inverter drivers are
# copied.
proc clock_tree_split_far {distance} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_tree_driver $net]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} continue
    if {[$driver_inst findITerm A] eq "NULL" || [[$driver_inst findITerm A] getNet] eq "NULL"} continue
    lassign [$driver_inst getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set sink [$inst getMaster]
      if {![$sink isSequential] || [$sink isBlock] || [string match ICG* [$sink getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        dict lappend far [$net getName] [list $iterm $x $y]
      }
    }
  }
  set copies 0
  dict for {name sinks} $far {
    set net [$block findNet $name]
    set driver_inst [[clock_tree_driver $net] getInst]
    set master [$driver_inst getMaster]
    set upper [[$driver_inst findITerm A] getNet]
    set groups {}
    foreach sink $sinks {
      lassign $sink iterm x y
      set joined 0
      foreach key [dict keys $groups] {
        lassign [lindex [dict get $groups $key] 0] first fx fy
        if {abs($x - $fx) + abs($y - $fy) <= $limit} {
          dict lappend groups $key $sink
          set joined 1
          break
        }
      }
      if {!$joined} {
        dict set groups [dict size $groups] [list $sink]
      }
    }
    dict for {key group} $groups {
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink iterm x y
        incr sx $x
        incr sy $y
      }
      set count [llength $group]
      set copy_name "clock_far_[incr ::clock_tree_far]"
      set copy [odb::dbInst_create $block $master $copy_name]
      $copy setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $copy setPlacementStatus PLACED
      set lower [odb::dbNet_create $block "${copy_name}_net"]
      $lower setSigType CLOCK
      [$copy findITerm A] connect $upper
      [$copy findITerm Y] connect $lower
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $lower
      }
      incr copies
      puts "clock_tree_split_far: $count register clock pins of $name on $copy_name, a copy of [$driver_inst getName]"
    }
  }
  return $copies
}
