# Scan chains stitched by location: one strip of equal flop count per chain,
# down its west half and back up its east half
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
set flops [lsort -integer -index 0 $flops]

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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $middle end]]
  set order {}
  foreach entry [concat $down $up] {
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
puts "scan: $flop_count flops on $scan_chains chains of [join [lmap entry $chains {lindex $entry 1}] {, }]"
