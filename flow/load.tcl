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

# Every port that switches gets a buffer of its own at its pin: an input
# that meets logic, or an output driven by logic. Buffers and inverters count
# as a port's buffer, and so does a register's data, scan or clock pin. Clock
# ports and nets under dont_touch are left as they are.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net isDoNotTouch]
        || [dict exists $clock_ports [$bterm getName]]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $input} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(BUF|INV|HB)} $master] && !($input && [regexp {^(SDF|DFF)} $master] && $pin in {D SI SE CLK})} {
        set logic 1
      }
    }
    if {$logic} {
      lappend buffers [get_full_name [insert_buffer -buffer_cell $cell -net [$net getName] \
        -buffer_name port_buffer -net_name port_net]]
    }
  }

  # Setup repair would take out a buffer that gains it nothing, as on the
  # resets, so the new ones are kept.
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  puts "ports: [llength $buffers] buffers added at ports that met logic"
}

# Delay cells between each input port of the pattern and its loads, the
# first cell at the pin; repairs keep them.
proc add_port_delay {pattern cells} {
  set names {}
  foreach port [get_ports $pattern] {
    set net [get_full_name [get_nets -of_objects $port]]
    foreach cell [lreverse $cells] {
      set inst [insert_buffer -buffer_cell $cell -net $net -buffer_name port_delay -net_name port_delay_net]
      lappend names [get_full_name $inst]
    }
  }
  set_dont_touch $names
  puts "ports: [llength $names] delay cells at [llength [get_ports $pattern]] ports of $pattern"
}

# Design repair with the case analysis of the given ports lifted, since the
# timer gives a constant net no slew, while sign-off judges its slew in every
# mode (scan_en drives every scan flop's enable).
proc repair_design_unheld {ports} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  foreach port $ports {
    set_case_analysis 0 [get_ports $port]
  }
}
