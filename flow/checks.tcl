# Stage checks that stop the flow: unconstrained endpoints, macros, supplies

proc check_endpoints {stage} {
  global build_dir
  set log $build_dir/$stage/endpoints.log
  log_begin $log
  check_setup -verbose -unconstrained_endpoints
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    puts "ERROR: $count unconstrained endpoints, listed in $log"
    return 1
  }
  return 0
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "ERROR: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "ERROR: macro $name lies outside the die"
      incr faults
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "ERROR: macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend macros [list $name $box]
  }
  puts "macros: [llength $macros] checked, $faults faults"
  return $faults
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 10} {
          puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
      puts "ERROR: supply net [$net getName] has no grid"
      incr faults
    }
  }
  puts "supplies: $faults unconnected supply pins or nets"
  return $faults
}
