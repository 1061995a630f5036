# coronado_lra settings from the clock tree on

# clock tree
set cts_script cts_top.tcl
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30
set min_clock_layer M4
# Each SRAM's clock pin hangs on the register tree about 30 ps (fast corner)
# ahead of the registers of its partition that write it, behind a buffer of
# its own. The registers that send TX flits into a partition are clocked no
# earlier than the partition's own core registers. The hop keeps its hold in
# the delay at the partition's TX inputs, and a 30 ps lag here had put the
# senders 98 ps behind at the slow corner, past core_clk's 100 ps skew across
# the block. Both offsets are set on the placement's estimate, which the
# routed trunk moves by up to 20 ps, so the senders that global routing or
# the extracted detailed route leave early get more delay there.
set sram_clock_lead 33
set sram_clock_window 6
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_reach 200
set sender_clock_lag 0
set sender_route_lag 0
set sender_final_lag 0
set sender_pattern {u_channel_port%d.(tx_flit|tx_valid)}
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_loads 12
set setup_margin 0
set port_buffer_cell BUFx4_ASAP7_75t_L
set port_delay_cells {}
# Ports that the functional constraints hold at 0, repaired with them free
set held_ports {scan_en}
# The PHY ports meet their partition's pins at the die's edge, over the
# partition, where no cell can stand. Repairs leave these nets alone, and
# their budget is held in the partition.
set untouched_nets {phy_rx_data* phy_tx_data*}
# Hold repair may also take the kit's delay cells, which the placement bars
# with the other small cells. Every input port needs about 60 to 90 ps of
# delay at the fast corner, because its budget counts from the mean clock
# arrival and the derates leave no common path between the two.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 50
set hold_margin 8

# routing
set route_layer_adjustments {M2-M7 0.10}
set route_gate_wns -20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
