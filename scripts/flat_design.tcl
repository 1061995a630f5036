# The block read flat at one corner and mode: the top's netlist with each
# partition's netlist linked under its instance, and the parasitics of every
# level. Paths come from the environment, with the final layouts as defaults.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "ERROR: $text"
  exit 1
}

set build [setting BUILD build]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set top [setting TOP coronado_lra]
set partition [setting PARTITION lra_channel]
set mode [setting MODE func]
set corner [setting CORNER ss]
set top_netlist [setting TOP_NETLIST $build/$top/final/final.v]
set top_spef [setting TOP_SPEF $build/$top/final/final.spef]
set partition_netlist [setting PARTITION_NETLIST $build/$partition/final/final.v]
set partition_spef [setting PARTITION_SPEF $build/$partition/final/final.spef]
set sdc [setting SDC constraints/$top.$mode.sdc]

# A level without partitions is read alone.
set files [list $top_netlist $sdc]
if {$top_spef ne "none"} {
  lappend files $top_spef
}
if {$partition ne "none"} {
  lappend files $partition_netlist $partition_spef
}
foreach file $files {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
if {$corner ni {ss ff tt}} {
  stop "corner $corner is none of ss, ff and tt"
}

# kit cells of both flavors, and the SRAM's typical view
set tag [string toupper $corner]
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${tag}_nldm_*]]
if {[llength $libraries] != 10} {
  stop "expected 10 cell libraries for $tag in $platform, found [llength $libraries]"
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
# timing models of boxes in the netlist, such as a partition read as a cell
lappend libraries {*}[setting LIBERTY ""]
foreach library $libraries {
  read_liberty $library
}

if {$partition ne "none"} {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
link_design $top

set partition_instances {}
if {$partition ne "none"} {
  set partition_instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {![llength $partition_instances]} {
    stop "$top holds no instance of $partition"
  }
}

proc read_parasitics {} {
  global top_spef partition_spef partition_instances
  if {$::top_spef ne "none"} {
    read_spef $top_spef
  }
  foreach instance $partition_instances {
    read_spef -path $instance $partition_spef
  }
}

# The SDC places its port budgets from the clock arrivals, so the wires are
# annotated before it is read. Its set_load then comes after the parasitics,
# which the timer only honours once they are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

puts "flat: $top with [llength $partition_instances] copies of $partition, mode $mode, corner $corner"
puts "flat: [llength [get_cells -hierarchical *]] instances, parasitics [expr {$top_spef eq "none" ? "of the partitions only" : "of every level"}]"
