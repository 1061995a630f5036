# Global route, timing repair on the routes and the antenna check
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
set stage grt
file mkdir $build_dir/$stage
load_stage cts
read_built_constraints $stage
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use_cells
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}
set_max_fanout $max_fanout [current_design]
hook stage_start $stage
foreach pattern $untouched_nets {
  set_dont_touch [get_nets $pattern]
}

# Routes the whole design and returns the overflow of its congestion table.
proc route_globally {name} {
  global build_dir stage
  set log $build_dir/$stage/$name.log
  log_begin $log
  global_route -allow_congestion -verbose -congestion_report_file $build_dir/$stage/$name.rpt
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {[llength $totals] == 0} {
    puts "ERROR: no congestion table in $log"
    exit 1
  }
  return [lindex $totals end]
}

foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set overflow [route_globally congestion_first]
estimate_parasitics -global_routing
report_placement $stage ${stage}_first

# repair on the routes: setup at the slow corner, hold at the fast one
global_route -start_incremental

# Where the level holds registers that send into a partition, those that
# the routed clock wires left too early get more delay cells.
if {[info exists sender_route_lag]} {
  source $::env(FLOW_DIR)/clock_offsets.tcl
  set clock_estimate -global_routing
  delay_senders $sender_route_lag $stage
  set_dont_touch [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_delay_${stage}_*]
}
repair_design_unheld $held_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
check_placement -verbose

# The repaired design is routed again whole, for a final congestion table.
set overflow [route_globally congestion]
estimate_parasitics -global_routing
report_tree $stage
report_blocks $stage
report_placement $stage

# Antenna rules: the kit's technology LEF has none, so this only records it.
check_antennas -report_file $build_dir/$stage/antenna.rpt

# Detailed routing starts only from a clean, nearly met global route. A run
# may name another gate in ROUTE_GATE_WNS, for misses already understood.
if {[info exists ::env(ROUTE_GATE_WNS)] && $::env(ROUTE_GATE_WNS) ne ""} {
  set route_gate_wns $::env(ROUTE_GATE_WNS)
}
set setup [worst_slack -max]
puts [format "global route: overflow %d, worst setup slack %.1f ps" $overflow $setup]
if {$overflow > 0 || $setup < $route_gate_wns} {
  write_db $build_dir/$stage/${stage}_refused.odb
  puts "ERROR: global route not ready for detailed routing (overflow $overflow, setup $setup ps, gate $route_gate_wns ps)"
  exit 1
}
save_stage $stage
