# Partition views for the top: an abstract, or the timing model of one corner
source $::env(FLOW_DIR)/load.tcl
set stage views
file mkdir $build_dir/$stage
load_stage place

if {![info exists ::env(VIEW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$stage/$design.lef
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
read_sdc $build_dir/$stage/${design}_model_$corner.sdc
set_wire_values
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $build_dir/$stage/${design}_$corner.lib
