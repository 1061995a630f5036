# Detailed route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set stage route
file mkdir $build_dir/$stage
load_stage grt
read_built_constraints $stage
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
hook stage_start $stage

# A run that does not converge is stopped by creating the stop file; the
# violations left are then in the report.
file delete $build_dir/$stage/stop
detailed_route -output_drc $build_dir/$stage/route_drc.rpt \
  -droute_stop_file $build_dir/$stage/stop \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_layer -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"

if {$violations > 0} {
  write_db $build_dir/$stage/${stage}_unclean.odb
  puts "ERROR: $violations routing violations, listed in $build_dir/$stage/route_drc.rpt"
  exit 1
}
save_stage $stage
