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
  foreach {first second} {lane_clk core_clk core_clk cfg_clk} {
    if {![dict exists $spans $first] || ![dict exists $spans $second]} {
      continue
    }
    dict for {corner span} [dict get $spans $first] {
      lassign $span first_low first_mean first_high
      lassign [dict get $spans $second $corner] second_low second_mean second_high
      puts $out [format "crossing %s/%s corner %-3s mean offset %6.1f ps  largest offset %6.1f ps" $first $second $corner \
        [expr {$second_mean - $first_mean}] [expr {max(abs($second_high - $first_low), abs($first_high - $second_low))}]]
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
