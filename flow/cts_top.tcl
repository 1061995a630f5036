# Top tree. The trunk runs from the lane_clk pin through the root mux along
# the band between the partitions and the SRAMs, to the partitions' clock
# pins, the dividers and the top's registers. The tree builder would put the
# SRAMs and the partitions on one tree of their own, so the SRAM clock pins
# are taken off first and hung on the register tree afterwards at their own
# latency. The registers that send flits into a partition then get delay
# cells on their clock, so that they launch after the partition captures.

source $::env(FLOW_DIR)/clock_offsets.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins off the tree
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend srams [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}
puts "tree: [llength $srams] SRAM clock pins taken off the tree"

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lane_clk tree nets with their driver's place and arrival
set candidates {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins [$driver getName /]]
  with_output_to_variable text [list report_arrival -scene ff -digits 3 $pin]
  if {[regexp {\(lane_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    lappend candidates [list $net [[$driver getInst] getLocation] [expr {($early + $late) / 2.0}]]
  }
}

# SRAM branches: a tap buffer beside a lane_clk tree net, so that the tree
# sees one small load, and a buffer at the SRAM's pin edge. The tap goes on
# the latest net within reach that does not bring the pin past its target.
set channel_arrival [measure_partitions]
set buffer_master [$db findMaster $sram_clock_buffer]
set reach [expr {$sram_clock_reach * [$block getDbUnitsPerMicron]}]
set dbu [$block getDbUnitsPerMicron]
foreach entry $srams {
  lassign $entry inst
  regexp [string map {%c (\\d)} $sram_owner_pattern] [$inst getName] -> channel
  set target [expr {[dict get $channel_arrival [lindex $partition_instances $channel]] - $sram_clock_lead}]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set name sram_clock_[string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  # The net takes a name apart from its buffer's, which parasitics files
  # would otherwise confuse with it.
  set net [odb::dbNet_create $block ${name}_pin]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  set box [$inst getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $outward * int(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED

  set tap [odb::dbInst_create $block $buffer_master ${name}_tap]
  set branch [odb::dbNet_create $block ${name}_branch]
  $branch setSigType CLOCK
  [$tap findITerm Y] connect $branch
  [$buffer findITerm A] connect $branch
  $tap setPlacementStatus PLACED

  set nearby {}
  foreach candidate $candidates {
    lassign $candidate tree_net location arrival
    lassign $location x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach && $arrival < $target} {
      lappend nearby $candidate
    }
  }
  set chosen ""
  set earliest ""
  foreach candidate [lsort -real -decreasing -index 2 $nearby] {
    lassign $candidate tree_net location
    lassign $location x y
    $tap setLocation $x [expr {$y + int(0.27 * $dbu)}]
    [$tap findITerm A] connect $tree_net
    estimate_parasitics -placement
    set arrival [pin_arrival [get_pins [$inst getName]/clk] ff]
    if {$arrival <= $target + 2.0} {
      set chosen $tree_net
      break
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $tree_net $location]
    }
    [$tap findITerm A] disconnect
  }

  # Where no net within reach is early enough, the earliest one is kept.
  if {$chosen eq ""} {
    if {$earliest eq ""} {
      puts "ERROR: no lane_clk tree net within $sram_clock_reach um of [$inst getName]/clk"
      exit 1
    }
    lassign $earliest arrival tree_net location
    lassign $location x y
    $tap setLocation $x [expr {$y + int(0.27 * $dbu)}]
    [$tap findITerm A] connect $tree_net
    puts [format "WARNING: [$inst getName]/clk comes %.1f ps after its target" [expr {$arrival - $target}]]
  }
}
detailed_placement
estimate_parasitics -placement

# Senders into each partition: rows of delay cells on the clock of those that
# are not yet far enough behind the partition's registers.
delay_senders $sender_clock_lag cts

# SRAMs: delay cells for what is left of their target
set channel_arrival [measure_partitions]
foreach entry $srams {
  lassign $entry inst
  regexp [string map {%c (\\d)} $sram_owner_pattern] [$inst getName] -> channel
  set target [expr {[dict get $channel_arrival [lindex $partition_instances $channel]] - $sram_clock_lead}]
  set clock_pin [list [$inst findITerm clk]]
  for {set round 0} {$round < 6} {incr round} {
    if {[lindex [arrivals $clock_pin] 0] >= $target - $sram_clock_window} {
      break
    }
    delay_clock_pins $clock_pin sram_clock_[string map {. _} [$inst getName]]_delay_$round $sram_clock_buffer
  }
}

# The delay cells and SRAM buffers stay as placed here through every repair.
set delay_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clock_delay|sram_clock)_} [$inst getName]]} {
    lappend delay_cells [$inst getName]
  }
}
detailed_placement
set_dont_touch $delay_cells
estimate_parasitics -placement
