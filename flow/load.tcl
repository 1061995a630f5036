# Kit views, settings and the previous stage's database
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD)/$level
source $::env(FLOW_DIR)/settings/$level.tcl
set_thread_count $::env(THREADS)

# Corners: SS for setup, FF for hold. A timing view is written with its own
# corner alone, because a second one loaded leaks into its clock-to-output.
set corners {ss ff}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${tag}_nldm_*]] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  if {[info exists partition]} {
    read_liberty -corner $corner $::env(BUILD)/$partition/views/${partition}_$corner.lib
  }
}

# Technology and cell views go into the first database and travel with it.
proc read_physical_views {} {
  global platform macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$stage.odb
  write_def $build_dir/$stage/$stage.def
  write_verilog $build_dir/$stage/$stage.v
}

# Reads the constraints with its messages in a file of their own, so a
# constraint that matches nothing stops the stage.
proc read_constraints {stage} {
  global build_dir level
  set log $build_dir/$stage/sdc_messages.log
  log_begin $log
  read_sdc $::env(SDC)
  log_end
  set handle [open $log]
  set misses [regexp -all -inline -line {^.*(STA-\d+).* not found.*$} [read $handle]]
  close $handle
  if {[llength $misses] > 0} {
    foreach {line code} $misses {
      puts "ERROR: $line"
    }
    puts "ERROR: [expr {[llength $misses] / 2}] constraints of $::env(SDC) match nothing"
    exit 1
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
