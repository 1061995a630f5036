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

# Taps: rows are cut around each macro by its halo, and the row pieces
# that get no tap are dropped, so no cell is placed out of tap reach.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Placement regions: each cell whose name matches stays in the region's boxes.
if {[info exists place_regions]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $place_regions {
    lassign $entry region_name box_names patterns
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    foreach box_name $box_names {
      lassign $boxes($box_name) x0 y0 x1 y1
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $region_name]
    set members 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $name] && ![[$inst getMaster] isBlock]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "region $region_name: $members cells in [join $box_names {, }]"
  }
}

# pins
source $build_dir/$stage/pins.tcl

report_design_area
save_stage $stage
