# Scan flops in place of the plain ones
source $::env(FLOW_DIR)/load.tcl
set stage scan
load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

proc excluded {name} {
  global scan_excluded_flops
  foreach pattern $scan_excluded_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set swapped 0
set left_out 0
set other_flops 0

# DFFHQNx<n> becomes SDFHx<n>. Both have QN alone, so every connection stays
# as it was. The instance is rebuilt, because odb swaps only between masters
# with the same pins.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|ASYNC_DFF|SDF)} $master]} {
      incr other_flops
    }
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr left_out
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

puts "scan: $swapped flops swapped, $left_out left off the chains by name, $other_flops other flops"
if {$swapped == 0} {
  puts "ERROR: no flop was swapped"
  exit 1
}
report_design_area
save_stage $stage
