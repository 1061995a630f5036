# Kit views, settings and the previous stage's database
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD)/$level
source $::env(FLOW_DIR)/settings/$level.tcl
if {[file exists $::env(FLOW_DIR)/settings/${level}_route.tcl]} {
  source $::env(FLOW_DIR)/settings/${level}_route.tcl
}
set_thread_count $::env(THREADS)

# Tool hooks: steps that only the layout tool of the day has, kept with its
# make include. A stage calls them by name and runs on without them.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc hook {name args} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name {*}$args
  }
}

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
proc read_constraints {stage {name sdc_messages}} {
  global build_dir level
  set log $build_dir/$stage/$name.log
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

# After the tree: the SDC again, so that port budgets count from the mean
# clock arrival at the registers.
proc read_built_constraints {stage} {
  set ::clock_tree_built 1
  read_constraints $stage sdc_built_messages
  set_propagated_clock [all_clocks]
}
