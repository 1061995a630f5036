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
set_max_fanout $max_fanout [current_design]
hook stage_start $stage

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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# The repaired design is routed again whole, for a final congestion table.
set overflow [route_globally congestion]
estimate_parasitics -global_routing
report_tree $stage
report_placement $stage

# Antenna rules: the kit's technology LEF has none, so this only records it.
check_antennas -report_file $build_dir/$stage/antenna.rpt

# Detailed routing starts only from a clean, nearly met global route.
set setup [worst_slack -max]
puts [format "global route: overflow %d, worst setup slack %.1f ps" $overflow $setup]
if {$overflow > 0 || $setup < $route_gate_wns} {
  write_db $build_dir/$stage/${stage}_refused.odb
  puts "ERROR: global route not ready for detailed routing (overflow $overflow, setup $setup ps, gate $route_gate_wns ps)"
  exit 1
}
save_stage $stage
