# Placement figures: slack per clock at SS, area, cell counts

proc report_placement {stage {label ""}} {
  global build_dir level
  if {$label eq ""} {
    set label $stage
  }
  set block [ord::get_db_block]
  set file $build_dir/$stage/${label}_summary.txt
  set out [open $file w]

  # slack per clock, setup at SS and hold at FF, ideal clocks
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set setup [find_timing_paths -path_delay max -corner ss -group_path_count 1 -path_group $name]
    set hold [find_timing_paths -path_delay min -corner ff -group_path_count 1 -path_group $name]
    set setup_slack [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "none"}]
    set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
    puts $out [format "clock %-10s setup_ss %8s ps  hold_ff %8s ps" $name $setup_slack $hold_slack]
  }
  puts $out [format "tns_ss %.1f ps" [total_negative_slack -max -corner ss]]
  puts $out [format "tns_ff_hold %.1f ps" [total_negative_slack -min -corner ff]]

  # area and cells
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 taps 0 slvt 0 macros 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* $name]} {
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  }
  puts $out [format "core_area %.1f um2" $core_area]
  puts $out [format "cell_area %.1f um2" $cell_area]
  puts $out [format "macro_area %.1f um2" $macro_area]
  puts $out [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {key value} $counts {
    puts $out "$key $value"
  }
  set scan_net [[$block findBTerm scan_en] getNet]
  puts $out "scan_en_port_fanout [llength [$scan_net getITerms]]"
  puts $out [format "slvt_share %.1f %%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  close $out

  set handle [open $file]
  puts [read $handle]
  close $handle

  report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/$stage/${label}_setup_paths.txt
  report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    > $build_dir/$stage/${label}_hold_paths.txt
}

# Clock tree figures: insertion at the registers from the block pin (midway
# between early and late, as the port budgets count it), skew and clock-pin
# slew per clock and corner, and the offset at each crossing between clocks.
proc report_tree {stage} {
  global build_dir
  set file $build_dir/$stage/${stage}_clocks.txt
  set out [open $file w]
  set spans [dict create]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set spans $name $corner [list $low $mean $high]
      puts $out [format "clock %-9s corner %-3s registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
        $name $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach {first second} {lane_clk core_clk core_clk lane_clk core_clk cfg_clk cfg_clk core_clk} {
    if {![dict exists $spans $first] || ![dict exists $spans $second]} {
      continue
    }
    foreach corner [dict keys [dict get $spans $first]] {
      lassign [crossing_offsets $first $second $corner] count low high
      if {$count > 0} {
        puts $out [format "crossing %s to %s corner %-3s paths %4d  capture less launch clock %6.1f to %6.1f ps" \
          $first $second $corner $count $low $high]
      }
    }
  }
  set slew 0.0
  set worst ""
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
      set worst [get_full_name $pin]
    }
  }
  puts $out [format "clock pin slew max %.1f ps at %s" $slew $worst]
  close $out

  set handle [open $file]
  puts [read $handle]
  close $handle
  foreach corner [sta::scenes] {
    set name [$corner name]
    report_clock_skew -corner $name > $build_dir/$stage/${stage}_skew_$name.txt
    report_clock_latency -corner $name > $build_dir/$stage/${stage}_latency_$name.txt
  }
}

# Arrival of the rising clock edge at a pin, midway between early and late (ps).
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock tree delay inside the partition at one corner, from its timing model:
# midway between its shortest and longest path, at the pin's slew.
proc partition_tree_delay {corner slew} {
  global partition
  set handle [open $::env(BUILD)/$partition/views/${partition}_$corner.lib]
  set text [read $handle]
  close $handle
  set delays {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\""
    if {![regexp $pattern $text -> template values]} {
      error "no ${kind}_clock_tree_path in the $corner model of $partition"
    }
    regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"" $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set at [expr {[llength $index] - 2}]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      if {$slew <= [lindex $index $i+1]} {
        set at $i
        break
      }
    }
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [mean $delays]
}

# Core registers of each partition at the fast corner: arrival at its clock
# pin plus its own tree.
proc partition_core_arrival {instance} {
  set pin [get_pins $instance/lane_clk]
  expr {[pin_arrival $pin ff] + [partition_tree_delay ff [get_property $pin slew_max_rise]]}
}

# Registers of a level that send into a partition, by their names.
proc sender_pins {instance} {
  global sender_pattern
  regexp {(\d+)$} $instance -> channel
  set pattern "^[format $sender_pattern $channel]\[\\\\\\\[\$\]"
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm CLK]
    }
  }
  if {[llength $pins] == 0} {
    error "no register matches $pattern"
  }
  return $pins
}

proc arrivals {pins {corner ff}} {
  lmap iterm $pins {pin_arrival [get_pins [$iterm getName /]] $corner}
}

# Clocks at the partitions and SRAMs of the top: each partition's core
# registers (its clock pin and its own tree), the registers that send into
# it, and each SRAM against the partition that writes it.
proc report_blocks {stage} {
  global build_dir partition_instances sram_master sram_owner_pattern
  if {![info exists partition_instances]} {
    return
  }
  set file $build_dir/$stage/${stage}_blocks.txt
  set out [open $file w]
  set core {}
  foreach instance $partition_instances {
    foreach corner {ss ff} {
      set pin [get_pins $instance/lane_clk]
      set at_pin [pin_arrival $pin $corner]
      set inside [partition_tree_delay $corner [get_property $pin slew_max_rise]]
      dict set core $instance $corner [expr {$at_pin + $inside}]
      set times [arrivals [sender_pins $instance] $corner]
      puts $out [format "partition %s corner %s pin %6.1f registers %6.1f ps  senders %6.1f to %6.1f ps, lag %5.1f to %5.1f ps" \
        $instance $corner $at_pin [expr {$at_pin + $inside}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::min {*}$times] - $at_pin - $inside}] [expr {[tcl::mathfunc::max {*}$times] - $at_pin - $inside}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    regexp [string map {%c (\\d)} $sram_owner_pattern] [$inst getName] -> channel
    set instance [lindex $partition_instances $channel]
    foreach corner {ss ff} {
      set arrival [pin_arrival [get_pins [$inst getName]/clk] $corner]
      puts $out [format "sram %s corner %s clock %6.1f ps, %5.1f ps ahead of %s" [$inst getName] $corner $arrival \
        [expr {[dict get $core $instance $corner] - $arrival}] $instance]
    }
  }
  close $out
  set handle [open $file]
  puts [read $handle]
  close $handle
}

# The clock pin that launches a path from this start pin, and its arrival
# with the partition's own tree added where the start is a partition.
proc launch_arrival {pin corner} {
  global partition sram_master
  regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name
  set master [get_property [get_cells $name] ref_name]
  if {[info exists partition] && $master eq $partition} {
    set clock [get_pins $name/lane_clk]
    return [expr {[pin_arrival $clock $corner] + [partition_tree_delay $corner [get_property $clock slew_max_rise]]}]
  }
  if {[info exists sram_master] && $master eq $sram_master} {
    return [pin_arrival [get_pins $name/clk] $corner]
  }
  return [pin_arrival [get_pins $name/CLK] $corner]
}

proc capture_arrival {pin corner} {
  global partition
  regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name
  if {[info exists partition] && [get_property [get_cells $name] ref_name] eq $partition} {
    return [launch_arrival $pin $corner]
  }
  return [pin_arrival $pin $corner]
}

# Offsets between the capture and the launch clock on the worst paths from
# one clock to another, setup and hold, at one corner: count, least, most.
proc crossing_offsets {from to corner} {
  set offsets {}
  foreach delay {max min} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -corner $corner -group_path_count 200 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port] || [get_property [get_property $path endpoint] is_port]} {
        continue
      }
      lappend offsets [expr {[capture_arrival [get_property $path endpoint_clock_pin] $corner] \
        - [launch_arrival $start $corner]}]
    }
  }
  if {[llength $offsets] == 0} {
    return {0 0 0}
  }
  list [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}
