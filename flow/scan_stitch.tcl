# Scan chains stitched by location. Each chain takes one strip of equal flop
# count, laid across the edge that holds the scan ports, and runs out from
# the edge along one half of its strip and back along the other, so both of
# its ends lie near its ports.
set block [ord::get_db_block]
set die [$block getDieArea]

set first_port [$block findBTerm "scan_in\[$scan_port_index_base\]"]
set port_box [$first_port getBBox]
set port_edge west
foreach {edge distance} [list \
    north [expr {[$die yMax] - [$port_box yMax]}] \
    south [expr {[$port_box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$port_box xMax]}]] {
  if {$distance <= 1000} {
    set port_edge $edge
  }
}
# along: position along the port edge; depth: distance from it
proc place_of {x y} {
  global port_edge die
  switch $port_edge {
    north { return [list $x [expr {[$die yMax] - $y}]] }
    south { return [list $x [expr {$y - [$die yMin]}]] }
    east { return [list $y [expr {[$die xMax] - $x}]] }
    default { return [list $y [expr {$x - [$die xMin]}]] }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list {*}[place_of [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
  }
}
set flop_count [llength $flops]
set flops [lsort -integer -index 0 $flops]

# chains in the order of their ports along the edge
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_index [expr {$scan_port_index_base + $chain}]
  set box [[$block findBTerm "scan_in\[$port_index\]"] getBBox]
  lappend ports [list $chain [lindex [place_of [$box xMin] [$box yMin]] 0]]
}
set chain_order [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]
if {$flop_count > $scan_chains * $scan_max_length} {
  puts "WARNING: $flop_count scan flops need [expr {($flop_count + $scan_max_length - 1) / $scan_max_length}] chains of $scan_max_length, the level has ports for $scan_chains"
}

proc chain_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set chains {}
for {set strip_index 0} {$strip_index < $scan_chains} {incr strip_index} {
  set chain [lindex $chain_order $strip_index]
  set first [expr {$strip_index * $flop_count / $scan_chains}]
  set last [expr {($strip_index + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set out [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
  set order {}
  foreach entry [concat $out $back] {
    lappend order [lindex $entry 2]
  }

  # scan_in port to the first flop
  set port_index [expr {$scan_port_index_base + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $scan_in connect $net
  }
  [[lindex $order 0] findITerm SI] connect $net

  # QN of each flop to SI of the next
  for {set position 1} {$position < [llength $order]} {incr position} {
    set from [lindex $order [expr {$position - 1}]]
    set net [chain_net [$from findITerm QN] "scan_chain_${chain}_$position"]
    [[lindex $order $position] findITerm SI] connect $net
  }

  # last flop to the scan_out port, in place of the constant that held it
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
  $scan_out connect [chain_net [[lindex $order end] findITerm QN] "scan_chain_${chain}_out"]

  lappend chains [list $chain [llength $order] [lmap inst $order {$inst getName}]]
}

# chain report for the floorplan check
set report [open $build_dir/$stage/scan_chains.json w]
puts $report "\{\"level\": \"$level\", \"flops\": $flop_count, \"chains\": \["
set separator ""
foreach entry $chains {
  lassign $entry chain length names
  set quoted [lmap name $names {string cat "\"" [string map {\\ \\\\ \" \\\"} $name] "\""}]
  puts $report "$separator\{\"index\": $chain, \"length\": $length, \"flops\": \[[join $quoted ", "]\]\}"
  set separator ","
}
puts $report "\]\}"
close $report
puts "scan: $flop_count flops on $scan_chains chains of [join [lmap entry $chains {lindex $entry 1}] {, }], ports on the $port_edge edge"
