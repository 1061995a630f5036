# coronado_lra layout settings

# netlist and constraints
set design coronado_lra
set partition lra_channel
set partition_instances {u_channel0 u_channel1 u_channel2 u_channel3}
set sram_master fakeram_256x128
set macro_lefs [list \
  $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $::env(BUILD)/lra_channel/views/lra_channel.lef]
set macro_libs [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib]

# floorplan
# Outline fixed at RTL freeze; utilization and shape give the first estimate.
set die_size {628.128 261.900}
set utilization 0.54
set aspect_ratio [expr {1.0 / 2.4}]
set core_margin 0.0
set min_layer M1
set max_layer M7
set min_signal_layer M2
set pin_layer_hor M4
set pin_layer_ver M5
set pin_pitch_tracks 2
set tap_distance 25
set partition_channel 12.0
set trunk_band 10.8
set west_band 21.6
set macro_halo {1.08 1.08}
set sram_owner_pattern {^u_rx_buffer%c[./]}

# scan
set scan_chains 8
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
set pdn_script pdn_top.tcl
set supply_pin_layer M9

# placement
set place_density 0.62
set max_fanout 24
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
