# Detailed route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set stage route
file mkdir $build_dir/$stage
load_stage grt
read_built_constraints $stage
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use_cells
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}
foreach pattern $untouched_nets {
  set_dont_touch [get_nets $pattern]
}
hook stage_start $stage

# A run that does not converge is stopped by creating the stop file; the
# violations left are then in the report.
file delete $build_dir/$stage/stop
detailed_route -output_drc $build_dir/$stage/route_drc.rpt \
  -droute_stop_file $build_dir/$stage/stop \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"

# Senders into a partition that the extracted wires leave short of their lag
# get one more row of delay cells a round, routed in place.
if {[info exists sender_final_lag]} {
  source $::env(FLOW_DIR)/clock_offsets.tcl
  set clock_estimate ""
  for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    global_route -start_incremental
    set added [delay_senders $sender_final_lag ${stage}_$round 1]
    if {$added == 0} {
      global_route -end_incremental
      break
    }
    set_dont_touch [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_delay_${stage}_${round}_*]

    # The later senders capture later too, so hold is mended on their inputs,
    # on the extracted wires with the new short nets as they stand.
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

    # A delay cell stands beside its driver and can lie far from its load,
    # past the cell's slew limit (two of them drove SRAM pins 83 um away at
    # 424 ps against 320 at SS), so the design is repaired after it.
    repair_design_unheld $held_ports
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/$stage/route_drc.rpt \
      -droute_stop_file $build_dir/$stage/stop \
      -bottom_routing_layer $min_signal_layer -top_routing_layer $max_layer -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "detailed route, round $round of sender delays: $added cells, $violations violations"
  }
}

if {$violations > 0} {
  write_db $build_dir/$stage/${stage}_unclean.odb
  puts "ERROR: $violations routing violations, listed in $build_dir/$stage/route_drc.rpt"
  exit 1
}
save_stage $stage
