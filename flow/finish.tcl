# Fill, final checks, and the database, DEF and netlist for hand-off
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set stage final
file mkdir $build_dir/$stage
load_stage route
read_built_constraints $stage
set_wire_values
hook stage_start $stage

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks of the wiring
drt::check_drc -output_file $build_dir/$stage/drc.rpt
check_antennas -report_file $build_dir/$stage/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches. The DEF gets its name last, as the stage's target.
write_db $build_dir/$stage/$stage.odb
write_def $build_dir/$stage/$stage.def.part
write_verilog $build_dir/$stage/$stage.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage/$stage.spef
read_spef $build_dir/$stage/$stage.spef
report_tree $stage
report_blocks $stage
report_placement $stage
file rename -force $build_dir/$stage/$stage.def.part $build_dir/$stage/$stage.def
