# Outline, macros, rows, taps and pins
source $::env(FLOW_DIR)/load.tcl
set stage floorplan
file mkdir $build_dir/$stage

read_physical_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints $stage
source $build_dir/$stage/outline.tcl

# outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Taps: rows are cut around each macro by its halo. The end cells of every
# row piece are taps as well, so a short piece beside a macro stays within
# tap reach.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
source $build_dir/$stage/pins.tcl

report_design_area
save_stage $stage
