# lra_channel settings from the clock tree on

# clock tree
set cts_script cts_channel.tcl
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30
set min_clock_layer M4
set setup_margin 0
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
