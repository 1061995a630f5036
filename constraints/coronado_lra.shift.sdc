# coronado_lra scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test mode
# scan_en is high throughout shift: the root mux selects scan_clk, every flop
# takes its scan input, and the held dividers' gates pass scan_clk to the core
# and cfg registers and to the partitions.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# scan chains
# The tester takes 3 ns of the 10 ns shift period.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports
# The tester holds them still during shift, but they carry the chains' budget
# so that every input and output stays timed.
set held_inputs [get_ports {phase_ref phy_rx_data* d2d_tx_flit* d2d_tx_valid* d2d_rx_credit* axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready pctl_ack*}]
set held_outputs [get_ports {core_phase cfg_phase phy_tx_data* d2d_tx_credit* d2d_rx_flit* d2d_rx_valid* d2d_ready* axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid pctl_req*}]
set_input_delay {*}$scan_outside -max 3000 $held_inputs
set_input_delay {*}$scan_outside -min 0 $held_inputs
set_output_delay {*}$scan_outside -max 3000 $held_outputs
set_output_delay {*}$scan_outside -min 0 $held_outputs

# asynchronous resets
# rst_n and cfg_rst_n are asserted at any time and reach only the clears of
# their synchronizers, whose release is timed on the clock. The assertion
# must arrive within one lane period, whatever the clock's latency.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports {rst_n cfg_rst_n}]
# An assertion has no edge to hold against.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
