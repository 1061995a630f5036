# Clock tree, then timing repair against the built tree
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
set stage cts
file mkdir $build_dir/$stage
load_stage place
read_constraints $stage
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
hook stage_start $stage

estimate_parasitics -placement
source $::env(FLOW_DIR)/$cts_script

# Port budgets now count from the built tree.
read_built_constraints $stage
estimate_parasitics -placement

# setup at the slow corner, then hold at the fast one with a margin
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree $stage
report_placement $stage
save_stage $stage
