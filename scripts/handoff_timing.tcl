# One timer session of the hand-off check, at one mode and corner: either the
# final layout with the committed constraints, or the hand-off netlist, SPEF
# and standalone SDC alone. Writes the worst setup and hold slack of every path
# group and the constraints as the timer holds them, for scripts/handoff_timing.py.
set level $::env(LEVEL)
set kind $::env(KIND)
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set report $::env(REPORT)

# The layout as the flow times it: one corner, the committed constraints with
# the procedures they source, the clocks propagated.
if {$kind eq "committed"} {
  source $::env(FLOW_DIR)/load.tcl
  load_stage final
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  # What an integrator reads: Liberty, the netlist, its parasitics and the
  # standalone SDC, with no layout database and nothing sourced.
  source $::env(FLOW_DIR)/settings/$level.tcl
  set platform $::env(PLATFORM_DIR)
  define_corners $corner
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
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
}

set out [open $report.part w]
puts $out "handoff_timing $level $kind $mode $corner"

# worst slack of each path group
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set group [sta::PathEnd_path_group_name $path]
    if {$group ne "unconstrained"} {
      puts $out [format "slack %s {%s} %.4f %s" $check $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out

# The constraints as the timer holds them, for a comparison line by line.
write_sdc -digits 6 $report.sdc
file rename -force $report.part $report
