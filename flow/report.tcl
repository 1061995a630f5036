# Placement figures: slack per clock at SS, area, cell counts

proc report_placement {stage} {
  global build_dir level
  set block [ord::get_db_block]
  set file $build_dir/$stage/${stage}_summary.txt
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
    > $build_dir/$stage/${stage}_setup_paths.txt
  report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    > $build_dir/$stage/${stage}_hold_paths.txt
}
