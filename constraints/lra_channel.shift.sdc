# lra_channel scan shift mode (ps, fF)

# scan_clk
# In shift the top drives scan_clk into our lane_clk pin.
create_clock -name scan_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test mode
# scan_en is high throughout shift: every flop takes its scan input, and the
# held divider's gate passes scan_clk to the core registers.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# scan chains
# The tester and the top's wiring take 3 ns of the 10 ns shift period.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports
# They are held still during shift, but carry the chains' budget so that every
# input and output stays timed.
set held_inputs [get_ports {lane_rst_n div_hold core_rst_n phy_rx_data* tx_flit* tx_valid lane_request* retrain}]
set held_outputs [get_ports {phy_tx_data* tx_credit rx_flit* rx_valid tx_mask* rx_mask* tx_run rx_aligned far_aligned rx_error dropped_words*}]
set_input_delay {*}$scan_outside -max 3000 $held_inputs
set_input_delay {*}$scan_outside -min 0 $held_inputs
set_output_delay {*}$scan_outside -max 3000 $held_outputs
set_output_delay {*}$scan_outside -min 0 $held_outputs
