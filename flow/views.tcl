# Partition views for the top: the abstract, netlist and parasitics, or the
# timing model of one corner
source $::env(FLOW_DIR)/load.tcl
set stage views
file mkdir $build_dir/$stage
load_stage final

if {![info exists ::env(VIEW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$stage/$design.lef
  write_verilog $build_dir/$stage/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage/$design.spef
  exit 0
}

# The port driver of the SDC would enter every arc of the model, so the
# model is made from a copy of the constraints without set_driving_cell.
set corner $::env(VIEW_CORNER)
set source [open $::env(SDC)]
set copy [open $build_dir/$stage/${design}_model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Extracted wires first, so that the port budgets count from the tree as built.
set_wire_values
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $build_dir/$stage/${design}_model_$corner.sdc
set_propagated_clock [all_clocks]
report_clock_latency > $build_dir/$stage/latency_$corner.txt
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/$stage/${design}_$corner.lib
