# Port timing of one level at one corner and mode in the terms of its timing
# model, written as lines for scripts/check_models.py (ps and fF).
source [file join [file dirname [info script]] flat_design.tcl]

set report [setting REPORT $build/checks/models/model_timing_${top}_${mode}_$corner.rpt]
file mkdir [file dirname $report]
set out [open $report.part w]
puts $out "model_timing level $top mode $mode corner $corner"

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# clock roots
# Every arc of a model refers to a clock port. A generated clock is traced
# back through its fanin to the port of the clock it divides, and its edges
# must fall on that clock's edges of the same direction.
set master_ports {}
foreach clock [all_clocks] {
  if {![$clock is_generated] && ![$clock is_virtual]} {
    foreach source [get_property $clock sources] {
      set source_name [get_full_name $source]
      if {[llength [get_ports -quiet $source_name]] == 1} {
        dict set master_ports $source_name $clock
      }
    }
  }
}
set roots {}
set edge_times {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[$clock is_generated]} {
    set sources [get_fanin -to $sources -startpoints_only -flat]
  }
  set found [lsort -unique [lmap source $sources {
    set source_name [get_full_name $source]
    if {![dict exists $master_ports $source_name]} continue
    set source_name
  }]]
  if {[llength $found] != 1} {
    stop "clock $name reaches [llength $found] clock ports ([join $found {, }]), not one"
  }
  set root [lindex $found 0]
  set master [dict get $master_ports $root]
  lassign [$master waveform] master_rise master_fall
  lassign [$clock waveform] rise fall
  set master_period [$master period]
  foreach {edge master_edge} [list $rise $master_rise $fall $master_fall] {
    set offset [expr {fmod($edge - $master_edge, $master_period) / $master_period}]
    if {min($offset, 1 - $offset) > 1e-6} {
      stop "an edge of clock $name falls on no edge of the same direction at $root"
    }
  }
  dict set roots $name $root
  dict set edge_times $name [list $rise $fall]
  set port [get_ports $root]
  puts $out "clock $name root $root slew [get_property $port slew_max_rise] [get_property $port slew_max_fall] [get_property $port slew_min_rise] [get_property $port slew_min_fall]"
}
set root_ports [lsort -unique [dict values $roots]]

# inputs
# Setup is the data delay from the port less the capture clock's delay from
# its root, plus the register's setup time; hold is the reverse, plus the
# hold time. Clock uncertainty stays out, since the level above adds its own.
set edge_names {^ rise v fall}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $root_ports} {
    puts $out "clock_port $name"
    continue
  }
  puts $out "input $name slew [get_property $port slew_max_rise] [get_property $port slew_max_fall] [get_property $port slew_min_rise] [get_property $port slew_min_fall]"
  set worst {}
  set through {}
  foreach transition {rise fall} {
    foreach delay {max min} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          dict set through [get_full_name [get_property $end endpoint]] 1
          continue
        }
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        if {$delay eq "max"} {
          set check setup
          set value [expr {$data - $latency + $margin}]
        } else {
          set check hold
          set value [expr {$latency - $data + $margin}]
        }
        set clock [get_name [$end target_clk]]
        set edge [dict get $edge_names [[$end target_clk_edge] transition]]
        set key [list $check $transition [dict get $roots $clock] $edge]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [get_full_name [get_property $end endpoint]]]
        }
      }
    }
  }
  dict for {key found} $worst {
    puts $out "[lindex $key 0] $name [lrange $key 1 end] [format %.3f [lindex $found 0]] [lindex $found 1]"
  }
  foreach endpoint [dict keys $through] {
    puts $out "through $name $endpoint"
  }
}

# outputs
# Clock-to-output is the arrival at the port from each launching clock edge,
# the latest for the late arcs and the earliest for the early ones.
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "output"} {
    stop "$name is a [get_property $port direction] port"
  }
  puts $out "output $name load [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]"
  with_output_to_variable text [list report_arrival -digits 6 $port]
  set worst {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
      stop "unread arrival at $name: $line"
    }
    if {![dict exists $roots $clock]} {
      stop "arrival at $name from clock $clock, which has no clock port"
    }
    set launch [lindex [dict get $edge_times $clock] [expr {$edge eq "^" ? 0 : 1}]]
    set launch [ps $launch]
    foreach transition {rise fall} {
      foreach kind {late early} {
        set value [set ${transition}_$kind]
        if {![string is double -strict $value]} {
          continue
        }
        set key [list $kind $transition [dict get $roots $clock] [dict get $edge_names $edge]]
        set value [expr {$value - $launch}]
        if {[dict exists $worst $key]} {
          set other [dict get $worst $key]
          set value [expr {$kind eq "late" ? max($value, $other) : min($value, $other)}]
        }
        dict set worst $key $value
      }
    }
  }
  dict for {key value} $worst {
    puts $out "[lindex $key 0] $name [lrange $key 1 end] [format %.3f $value]"
  }
}

puts $out "end"
close $out
file rename -force $report.part $report
puts "model timing: $report"
