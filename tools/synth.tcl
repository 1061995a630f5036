# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR [PARTITION_LIB]
lassign $argv level out_dir partition_lib
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# libraries: SS corner, LVT first for the units, SLVT for speed, the SRAM last
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# The layout swaps DFFHQN for SDFH after the floorplan, so every flop must
# have a scan twin: no DFFHQx4, no falling-edge flops and no latches. The
# smallest x1p and xp sizes are barred as in the kit's flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_thread_count 4

# registers as written, for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, with the partition as a box at the top
set sources [glob rtl/*.sv]
set sources [concat rtl/lra_pkg.sv [lsearch -all -inline -not $sources rtl/lra_pkg.sv]]
if {$level eq "coronado_lra"} {
  read_rtl -top $level -blackbox lra_channel $sources
} else {
  read_rtl -top $level $sources
}
link_design

# The clock mux and the divider gates are placed by hand and carry the
# generated clocks, so they stay as written.
set_dont_touch [get_cells -hierarchical {*.u_icg *.u_mux *.u_select_inv}]

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
synthesize -stages $out_dir/stages

# netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt

set flops 0
set cells 0
set area 0.0
set vt_counts [dict create LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> tag]} {
    dict incr vt_counts [expr {$tag eq "L" ? "LVT" : "SLVT"}]
  }
}
set report [open $out_dir/synth.rpt w]
puts $report "level $level"
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "lvt_cells [dict get $vt_counts LVT]"
puts $report "slvt_cells [dict get $vt_counts SLVT]"
puts $report "area_um2 [format %.1f $area]"
puts $report "worst_slack_ps [format %.1f [worst_slack -max]]"
close $report
