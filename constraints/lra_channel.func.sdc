# lra_channel functional mode (ps, fF)

# lane_clk
create_clock -name lane_clk -period 888.889 [get_ports lane_clk]
set_clock_uncertainty -setup 26.667 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# core_clk
# The partition divides its own core_clk: each edge is a lane_clk edge through
# the divider's clock gate, so the clock is defined on that gate's output.
set core_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_core_divider*]
create_generated_clock -name core_clk -source [get_ports lane_clk] -master_clock lane_clk -edges {1 2 5} [get_pins -of_objects $core_gate -filter "direction == output"]
set_clock_uncertainty -setup 53.333 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test mode
# Scan shift has constraints of its own, so scan_en is low throughout this mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# PHY words, south edge
# The PHY macro abuts the partition and takes 310 ps of each lane period.
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 310 [get_ports phy_rx_data*]
set_input_delay {*}$lane_outside -min 0 [get_ports phy_rx_data*]
set_output_delay {*}$lane_outside -max 310 [get_ports phy_tx_data*]
set_output_delay {*}$lane_outside -min 0 [get_ports phy_tx_data*]

# north edge
# Every north port is registered here and at the top, next to the pin. The top
# times these pins through our timing model, whose arcs refer to the lane_clk
# pin, so each hop must close within one lane period (888.889 ps) even on
# core_clk. We keep half of it (444.444 ps) inside, so the port delay is the
# clock's period less that share: 444.444 ps on lane_clk and 1333.333 ps on
# core_clk.
set_input_delay {*}$lane_outside -max 444.444 [get_ports {lane_rst_n div_hold}]
set_input_delay {*}$lane_outside -min 0 [get_ports {lane_rst_n div_hold}]

set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n tx_flit* tx_valid lane_request* retrain}]
set core_outputs [get_ports {tx_credit rx_flit* rx_valid tx_mask* rx_mask* tx_run rx_aligned far_aligned rx_error dropped_words*}]
set_input_delay {*}$core_outside -max 1333.333 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1333.333 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan chain ends
# The chains are idle in this mode but are held to the lane_clk share of the
# other north ports, so that no endpoint is left untimed.
set_input_delay {*}$lane_outside -max 444.444 [get_ports scan_in*]
set_input_delay {*}$lane_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_outside -max 444.444 [get_ports scan_out*]
set_output_delay {*}$lane_outside -min 0 [get_ports scan_out*]
