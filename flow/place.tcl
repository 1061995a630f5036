# Placement repair, timing repair and detailed placement
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
set stage place
file mkdir $build_dir/$stage
load_stage global_place
read_constraints $stage
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_cells
hook stage_start $stage

# Fanout cap: with it repair_design gives scan_en its buffer tree.
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placement $stage
save_stage $stage
