# Timing-driven global placement and scan stitching
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
set stage global_place
file mkdir $build_dir/$stage
load_stage pdn
read_constraints $stage
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_layer -clock M4-$max_layer
hook stage_start $stage

set faults [expr {[check_macros] + [check_supplies]}]
if {$faults > 0} {
  puts "ERROR: $faults floorplan or supply faults"
  exit 1
}

global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

if {[check_endpoints $stage] > 0} {
  exit 1
}
estimate_parasitics -placement
report_placement $stage
save_stage $stage
