# Slack of the flat block at one corner and mode, written as lines for
# scripts/flat_timing.py: setup at the slow corner, hold at the fast one,
# worst and total negative slack of every path group.
source [file join [file dirname [info script]] flat_design.tcl]

set report [setting REPORT $build/checks/flat_timing_${mode}_$corner.rpt]
set check [expr {$corner eq "ff" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
file mkdir [file dirname $report]
set out [open $report.part w]
puts $out "flat_timing top $top mode $mode corner $corner check $check partitions [llength $partition_instances] parasitics [expr {$top_spef eq "none" ? "partitions" : "all"}]"

# The worst path of each group, then every failing endpoint once, sorted into
# the groups by name.
set worst {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
  dict set worst [sta::PathEnd_path_group_name $path] $path
}
set total {}
set violations {}
set from_ports {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
  set slack [get_property $path slack]
  if {$slack < 0} {
    set group [sta::PathEnd_path_group_name $path]
    dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0.0) + $slack}]
    dict incr violations $group
    if {[get_property [get_property $path startpoint] is_port]} {
      dict incr from_ports $group
    }
  }
}
dict for {group path} $worst {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach name {total violations from_ports} {
    if {![dict exists [set $name] $group]} {
      dict set $name $group 0
    }
  }
  puts $out [format "group {%s} %.1f %.1f %d %d %s %s" $group [get_property $path slack] [dict get $total $group] \
    [dict get $violations $group] [dict get $from_ports $group] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst paths, for the record
set paths $report.paths
report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded > $paths

# The five worst hold paths through each outside interface, which set what
# the PHY, the D2D adapter and the AXI master must supply (the block only).
if {$check eq "hold" && $top eq "coronado_lra"} {
  foreach {name direction pattern} {
    phy_in from {phy_rx_data*}
    phy_out to {phy_tx_data*}
    d2d_in from {d2d_tx_flit* d2d_tx_valid* d2d_rx_credit*}
    d2d_out to {d2d_rx_flit* d2d_rx_valid* d2d_tx_credit* d2d_ready*}
    axi_in from {axi_*}
    axi_out to {axi_*}
  } {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      stop "no ports match $pattern"
    }
    report_checks -path_delay min -$direction $ports -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded > $report.$name
  }
}
puts $out "end"
close $out
file rename -force $report.part $report
puts "flat timing: $report"
