# lra_channel layout settings

# netlist and constraints
set design lra_channel
set macro_lefs {}
set macro_libs {}

# floorplan
# Outline fixed at RTL freeze; utilization and shape give the first estimate.
set die_size {142.344 111.240}
set utilization 0.52
# Height over width. The top is as wide as the partition row, so this shape
# brings the top near 2.4:1 at its own 54%.
set aspect_ratio 0.78
set core_margin 0.54
set min_layer M1
set max_layer M6
set min_signal_layer M2
set pin_layer_hor M4
set pin_layer_ver M5
set pin_pitch_tracks 2
set tap_distance 25
set macro_halo {0 0}

# scan
set scan_chains 12
set scan_max_length 1000
set scan_port_index_base 0
set scan_excluded_flops {
  *divider*count*
  *div_hold*
  *hold_source*
  *hold_stage*
  *sync*stage1*
}

# power grid
set pdn_script pdn_channel.tcl
set supply_pin_layer M6

# placement
set place_density 0.62
set max_fanout 24
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
