# coronado_lra functional mode (ps, fF)

# lane_clk
create_clock -name lane_clk -period 888.889 [get_ports lane_clk]
set_clock_uncertainty -setup 26.667 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# core_clk and cfg_clk
# Both are divided from lane_clk at the root: each edge is a lane_clk edge
# through the divider's clock gate, so each clock is defined on that gate's
# output. Paths among the three clocks are timed as synchronous.
set core_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_core_divider*]
create_generated_clock -name core_clk -source [get_ports lane_clk] -master_clock lane_clk -edges {1 2 5} [get_pins -of_objects $core_gate -filter "direction == output"]
set_clock_uncertainty -setup 53.333 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The cfg divider's gate, as above.
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cfg_divider*]
create_generated_clock -name cfg_clk -source [get_ports lane_clk] -master_clock lane_clk -edges {1 2 9} [get_pins -of_objects $cfg_gate -filter "direction == output"]
set_clock_uncertainty -setup 106.667 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# test mode
# Scan shift has constraints of its own, so scan_en is low throughout this
# mode, which also selects lane_clk at the root mux.
set_case_analysis 0 [get_ports scan_en]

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

# PHY words, south edge
# These ports meet only partition pins; the partition holds the same 310 ps.
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -max 310 [get_ports phy_rx_data*]
set_input_delay {*}$lane_outside -min 0 [get_ports phy_rx_data*]
set_output_delay {*}$lane_outside -max 310 [get_ports phy_tx_data*]
set_output_delay {*}$lane_outside -min 0 [get_ports phy_tx_data*]

# phase reference and phase outputs, north and west
# Registered here and in the chiplet's divider logic, so we give the outside
# half of a lane period (444.444 ps) and keep the other half.
set_input_delay {*}$lane_outside -max 444.444 [get_ports phase_ref]
set_input_delay {*}$lane_outside -min 0 [get_ports phase_ref]
set_output_delay {*}$lane_outside -max 444.444 [get_ports {core_phase cfg_phase}]
set_output_delay {*}$lane_outside -min 0 [get_ports {core_phase cfg_phase}]

# die-side flits, north edge
set core_outside [at_mean_arrival core_clk]
set d2d_inputs [get_ports {d2d_tx_flit* d2d_tx_valid* d2d_rx_credit*}]
set d2d_outputs [get_ports {d2d_tx_credit* d2d_rx_flit* d2d_rx_valid* d2d_ready*}]
set_input_delay {*}$core_outside -max 800 $d2d_inputs
set_input_delay {*}$core_outside -min 0 $d2d_inputs
set_output_delay {*}$core_outside -max 800 $d2d_outputs
set_output_delay {*}$core_outside -min 0 $d2d_outputs

# AXI4-Lite, west edge
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$cfg_outside -max 1950 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1950 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# photonics controller, west edge
set_input_delay {*}$cfg_outside -max 1750 [get_ports pctl_ack*]
set_input_delay {*}$cfg_outside -min 0 [get_ports pctl_ack*]
set_output_delay {*}$cfg_outside -max 1750 [get_ports pctl_req*]
set_output_delay {*}$cfg_outside -min 0 [get_ports pctl_req*]

# scan chain ends
# The chains are idle in this mode. Their ends keep 100 ps outside only so that
# no endpoint is left untimed; the rest of the lane period is for the
# feedthroughs from the west edge to the partitions' north pins, up to 600 um.
set_input_delay {*}$lane_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$lane_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$lane_outside -min 0 [get_ports scan_out*]

# asynchronous resets
# rst_n and cfg_rst_n are asserted at any time and reach only the clears of
# their synchronizers, whose release is timed on the clock. The assertion
# must arrive within one lane period, whatever the clock's latency.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports {rst_n cfg_rst_n}]
# An assertion has no edge to hold against.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
