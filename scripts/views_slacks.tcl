# Worst slack in ps at each port bit, as rows {port direction transition check clock edge slack}.
# An input is keyed by the clock edge that captures it, an output by the clock edge that
# launches it, the way the timing model holds its arcs. The transition is that of the data at
# the port, and the check is max (setup) or min (hold).
proc port_slacks {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set direction [sta::port_direction $port]
    if {$direction in {power ground}} continue
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    switch $direction {
      input { lappend inputs $port }
      output { lappend outputs $port }
      default { error "[get_full_name $port] is a $direction port" }
    }
  }

  # The outputs are read before the inputs' searches, from the arrivals of the full search.
  set found {}
  foreach port [concat $outputs $inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set direction [sta::port_direction $port]

    if {$direction eq "input"} {
      # One search for each capturing clock, because the paths of set_max_delay form one
      # group whatever their clock, and a model pin holds the checks of every clock.
      foreach clock [all_clocks] {
        foreach transition {rise fall} {
          foreach end [find_timing_paths -${transition}_from $port -to $clock -path_delay min_max \
                         -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_output_delay]} {
              error "$name reaches an output through the block, which the model has no arc for"
            }
            set edge [$end target_clk_edge]
            set key [list $name $direction $transition [$end min_max] [get_name [$edge clock]] [$edge transition]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $found $key] || $slack < [dict get $found $key]} {
              dict set found $key $slack
            }
          }
        }
      }
    } else {
      # The paths that end at the port are read from its vertex, one for each launching
      # clock edge and exception state, because a search per launching clock would time
      # the whole block again for every port.
      set vertex [lindex [$pin vertices] 0]
      foreach transition {rise fall} {
        foreach check {max min} {
          set paths [$vertex path_iterator $transition $check]
          while {[$paths has_next]} {
            set path [$paths next]
            set slack [$path slack]
            if {abs($slack) > 1e-3} continue
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} {
              error "$name has a path without a launching clock: [$path tag]"
            }
            set key [list $name $direction $transition $check $clock $edge]
            set slack [sta::time_sta_ui $slack]
            if {![dict exists $found $key] || $slack < [dict get $found $key]} {
              dict set found $key $slack
            }
          }
          $paths finish
        }
      }
    }
  }

  set rows {}
  dict for {key slack} $found {
    lappend rows [list {*}$key [format %.4f $slack]]
  }
  return $rows
}
