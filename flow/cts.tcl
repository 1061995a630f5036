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
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}
set_max_fanout $max_fanout [current_design]
hook stage_start $stage
foreach pattern $untouched_nets {
  set_dont_touch [get_nets $pattern]
}

estimate_parasitics -placement
source $::env(FLOW_DIR)/$cts_script

# Port budgets now count from the built tree.
read_built_constraints $stage
estimate_parasitics -placement

# Ports that the placement left bare get their buffer, and the nets held by
# case analysis (scan_en) are repaired for slew too.
buffer_bare_ports $port_buffer_cell
foreach {pattern cells} $port_delay_cells {
  add_port_delay $pattern $cells
}
repair_design_unheld $held_ports

# setup at the slow corner, then hold at the fast one with a margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree $stage
report_blocks $stage
report_placement $stage
save_stage $stage
