# Clock offsets at the top's partitions: delay cells on the clock pins of
# registers that must launch later than a partition captures

# Wires are estimated from the placement until the design has global routes,
# and a routed design is extracted again by its caller.
set clock_estimate -placement

# Core registers of each partition at the fast corner
proc measure_partitions {} {
  global partition_instances
  set arrival {}
  foreach instance $partition_instances {
    dict set arrival $instance [partition_core_arrival $instance]
  }
  return $arrival
}

# Delay cells in front of the given clock pins, one for each clock net that
# they share and each few loads on it, so that their edges stay sharp.
proc delay_clock_pins {pins name {cell ""}} {
  global clock_delay_cell clock_delay_loads
  if {$cell eq ""} {
    set cell $clock_delay_cell
  }
  set groups {}
  foreach iterm $pins {
    dict lappend groups [[$iterm getNet] getName] [$iterm getName /]
  }
  set count 0
  dict for {net all_loads} $groups {
    for {set first 0} {$first < [llength $all_loads]} {incr first $clock_delay_loads} {
      set loads [lrange $all_loads $first [expr {$first + $clock_delay_loads - 1}]]
      set options [list -buffer_cell $cell -load_pins $loads \
        -buffer_name ${name}_$count -net_name ${name}_$count]
      if {[llength $loads] > 1} {
        lappend options -net $net
      }
      insert_buffer {*}$options
      incr count
    }
  }
  if {$::clock_estimate ne ""} {
    estimate_parasitics $::clock_estimate
  }
}

# Rows of delay cells on the clock of each partition's senders that are not
# yet the given lag behind the partition's registers; name tells the stage.
# Returns the number of delay cells added.
proc delay_senders {lag name {rounds 8}} {
  global partition_instances
  set channel_arrival [measure_partitions]
  foreach instance $partition_instances {
    regexp {(\d+)$} $instance -> channel
    set pins [sender_pins $instance]
    set target [expr {[dict get $channel_arrival $instance] + $lag}]
    for {set round 0} {$round < $rounds} {incr round} {
      set early {}
      foreach iterm $pins time [arrivals $pins] {
        if {$time < $target} {
          lappend early $iterm
        }
      }
      if {[llength $early] == 0} {
        break
      }
      delay_clock_pins $early clock_delay_${name}_${channel}_$round
    }
    set times [arrivals $pins]
    puts [format "clock offsets: %s senders %d at %.1f to %.1f ps (ff), partition registers %.1f ps, %d delay rows" \
      $instance [llength $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [dict get $channel_arrival $instance] $round]
  }
  llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_delay_${name}_*]
}
