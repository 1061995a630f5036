# Clock tree figures of the flat block at one corner and mode, written as
# lines for scripts/clock_targets.py: insertion and skew of every clock over
# the whole block, the top's own sinks and each partition, the offset between
# launch and capture at every crossing between clocks, and clock net slew.
source [file join [file dirname [info script]] flat_design.tcl]

set report [setting REPORT $build/checks/clock_targets_${mode}_$corner.rpt]
file mkdir [file dirname $report]
set out [open $report.part w]
puts $out "clock_targets top $top mode $mode corner $corner partitions [llength $partition_instances] parasitics [expr {$top_spef eq "none" ? "partitions" : "all"}]"

# Latency of each sink, midway between its early and late arrival, from the
# clock's edge at the block pin. Generated clocks carry their source latency,
# so core_clk and cfg_clk count from the lane_clk pin too.
set latency {}
set sink_clock {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set name [get_full_name $pin]
  if {[llength $clocks] > 1} {
    stop "$name has [llength $clocks] clocks, [lmap clock $clocks {get_name $clock}]"
  }
  set clock [lindex $clocks 0]
  set edge rise
  if {[regexp {^(DFFL|SDFL)} [get_property [get_property $pin instance] ref_name]]} {
    set edge fall
  }
  set index [expr {$edge eq "rise" ? 0 : 1}]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] $index]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} {
    stop "$name has no arrival of its clock"
  }
  dict set latency $name [expr {($early + $late) / 2.0 - $edge_time}]
  dict set sink_clock $name [get_name $clock]
}
if {![dict size $latency]} {
  stop "no register clock pin has a clock"
}

# sinks of each clock by group
proc group_of {name} {
  foreach instance $::partition_instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

set groups {}
dict for {name time} $latency {
  set clock [dict get $sink_clock $name]
  dict lappend groups [list $clock block] $name
  if {[llength $partition_instances]} {
    dict lappend groups [list $clock [group_of $name]] $name
  }
}
dict for {key names} $groups {
  lassign $key clock group
  set sorted [lsort -real -index 1 [lmap name $names {list $name [dict get $latency $name]}]]
  lassign [lindex $sorted 0] low_pin low
  lassign [lindex $sorted end] high_pin high
  puts $out [format "sinks %s %s %d %.1f %.1f %s %s" $clock $group [llength $names] $low $high $low_pin $high_pin]
}

# Every pair of launch and capture sinks on different clocks: the endpoints
# come from the timer, and each endpoint's launching sinks from its fan-in.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach from $clock_names {
  foreach to $clock_names {
    if {$from eq $to} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set pairs 0
    set scan_pairs 0
    set endpoints 0
    set low ""
    set high ""
    foreach path $paths {
      set capture_pin [get_property $path endpoint_clock_pin]
      if {$capture_pin eq "" || $capture_pin eq "NULL"} {
        continue
      }
      set capture [get_full_name $capture_pin]
      if {![dict exists $latency $capture]} {
        continue
      }
      set endpoint [get_property $path endpoint]
      set scan [string match */SI [get_full_name $endpoint]]
      incr endpoints
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {![dict exists $sink_clock $launch] || [dict get $sink_clock $launch] ne $from} {
          continue
        }
        set offset [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
        incr pairs
        incr scan_pairs $scan
        if {$low eq "" || $offset < [lindex $low 0]} {
          set low [list $offset $launch $capture]
        }
        if {$high eq "" || $offset > [lindex $high 0]} {
          set high [list $offset $launch $capture]
        }
      }
    }
    if {$pairs} {
      puts $out [format "crossing %s %s %d %d %d %.1f %.1f %s %s %s %s" $from $to $endpoints $pairs $scan_pairs \
        [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $low 2] [lindex $high 1] [lindex $high 2]]
    }
  }
}

# slew at every pin on a clock net: tree cells, gates, the root mux and sinks
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -of_objects [sta::find_all_clk_nets]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "clock_slew %d %.1f %s" $count $worst $worst_pin]
puts $out "end"
close $out
file rename -force $report.part $report
puts "clock targets: $report"
