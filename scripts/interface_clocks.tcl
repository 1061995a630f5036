# Clock arrival at the registers of each outside interface of the flat block, and the slew and load of chosen nets.
source [file join [file dirname [info script]] flat_design.tcl]

set report [setting REPORT interface_clocks_${mode}_$corner.rpt]
set net_list [setting NET_LIST ""]
set out [open $report.part w]
puts $out "interface_clocks top $top mode $mode corner $corner"

# Latency of a register clock pin, midway between early and late, from the
# edge at the block pin, as the port budgets count it.
proc latency {pin} {
  set clock [lindex [get_property $pin clocks] 0]
  if {$clock eq ""} {
    return ""
  }
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [list [get_name $clock] [expr {($early + $late) / 2.0 - $edge_time}]]
}

proc summary {out name pins} {
  set times {}
  set clocks {}
  foreach pin $pins {
    set found [latency $pin]
    if {$found eq ""} {
      continue
    }
    lappend clocks [lindex $found 0]
    lappend times [lindex $found 1]
  }
  if {![llength $times]} {
    stop "$name: no register with a clock arrival"
  }
  set sorted [lsort -real $times]
  puts $out [format "interface %s %s %d %.1f %.1f %.1f" $name [join [lsort -unique $clocks] ,] [llength $times] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}

# the clock pins of the registers next to a group of ports
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $clock_pin is_register_clock]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

foreach {name direction pattern} {
  phy_rx_data in {phy_rx_data*}
  phy_tx_data out {phy_tx_data*}
  d2d_in in {d2d_tx_flit* d2d_tx_valid* d2d_rx_credit*}
  d2d_out out {d2d_rx_flit* d2d_rx_valid* d2d_tx_credit* d2d_ready*}
  axi_in in {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}
  axi_out out {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}
  pctl_ack in {pctl_ack*}
  pctl_req out {pctl_req*}
  phase_ref in {phase_ref}
  phase_out out {core_phase cfg_phase}
} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    stop "no ports match $pattern"
  }
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  summary $out $name [clock_pins_of $pins]
}

# every register of each clock, as the port budgets' mean
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    if {[get_name [lindex [get_property $pin clocks] 0]] eq [get_name $clock]} {
      lappend pins $pin
    }
  }
  summary $out "all_[get_name $clock]" $pins
}

# slew and load of chosen nets, at the corner's late arrival
if {$net_list ne ""} {
  set handle [open $net_list]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      stop "no net $name"
    }
    set worst 0.0
    set driver ""
    set sink ""
    set loads 0
    foreach {objects driving} [list [get_pins -of_objects $net] output [get_ports -quiet -of_objects $net] input] {
      foreach object $objects {
        set slew [get_property $object slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
        if {[get_property $object direction] eq $driving} {
          set driver [get_full_name $object]
        } else {
          incr loads
          if {$sink eq ""} {
            set sink [get_full_name $object]
          }
        }
      }
    }
    # endpoints behind the net, to tell scan stitching from functional paths
    set scan 0
    set functional {}
    set endpoints [get_fanout -from [get_pins -of_objects $net -filter "direction == output"] -endpoints_only -flat]
    if {![llength $endpoints]} {
      set endpoints [get_fanout -from [get_ports -quiet -of_objects $net] -endpoints_only -flat]
    }
    foreach endpoint $endpoints {
      set endpoint_name [get_full_name $endpoint]
      if {[string match */SI $endpoint_name] || [string match scan_out* $endpoint_name]} {
        incr scan
      } elseif {$functional eq ""} {
        set functional $endpoint_name
      }
    }
    puts $out [format "net %s %.1f %d %s %s %d %d %s" $name $worst $loads $driver $sink [llength $endpoints] $scan \
      [expr {$functional eq "" ? "-" : $functional}]]
  }
  close $handle
}
puts $out "end"
close $out
file rename -force $report.part $report
puts "interface clocks: $report"
