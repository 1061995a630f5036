# lra_channel settings from the clock tree on

# clock tree
set cts_script cts_channel.tcl
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30
set min_clock_layer M4
set setup_margin 0
set port_buffer_cell BUFx4_ASAP7_75t_L
# The top times the PHY inputs against the mean arrival of its own lane_clk
# registers, which come about 20 ps before the partition's, and with the
# derates on the longer clock paths that asks about 80 ps of delay at FF
# behind each PHY input pin, where the partition alone asks 30. Three delay
# cells (about 105 ps at FF, 230 ps at SS) go in at each, out of the 380 ps
# of setup slack that these inputs had.
set port_delay_cells {phy_rx_data* {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}}
# Ports that the functional constraints hold at 0, repaired with them free
set held_ports {scan_en}
set untouched_nets {}
# Hold repair takes plain buffers, and stops at this share of the cells.
set hold_cells {}
set hold_buffer_percent 20
# Flat timing of the top reads hold inside a block a few ps worse than the
# block alone, so the partition keeps 10 ps.
set hold_margin 10

# routing
# A share of each layer is kept back at global routing, so that detailed
# routing finds room at the pins. The kit's flow keeps a quarter; here that
# overflows at the pin rows of both long edges, and so does 15%.
set route_layer_adjustments {M2-M6 0.10}
# Detailed routing starts only from a global route whose worst setup slack
# at the slow corner is no worse than this (ps).
set route_gate_wns -20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
