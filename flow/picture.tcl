# Layout picture of one stage from its DEF
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
source $::env(FLOW_DIR)/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(BUILD)/$level/$stage/$stage.def

# Macros and the placement density map. Single cells are under a pixel
# at this size, so the map shows where the logic sits. A routed stage shows
# the wiring of its clock nets instead; signal wiring would fill the picture.
set options {}
foreach option {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Regions Instances/StdCells/* Instances/Physical/*} {
  lappend options -display_option [list $option false]
}
if {$stage eq "final"} {
  foreach option {Nets/Signal Nets/Reset Nets/Scan} {
    lappend options -display_option [list $option false]
  }
} else {
  set die [[ord::get_db_block] getDieArea]
  set bin [expr {max(1, round([$die dx] / 60.0 / [[ord::get_db_block] getDbUnitsPerMicron]))}]
  gui::set_heatmap Placement GridX $bin
  gui::set_heatmap Placement GridY $bin
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 900 {*}$options $::env(IMAGE)
