# Bad case for the flat checks, functional mode (ps, fF)

# lane_clk
create_clock -name lane_clk -period 888.889 [get_ports lane_clk]
set_clock_uncertainty -setup 26.667 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks lane_clk]

# core_clk
# The partition divides it as the block does, on its clock gate's output.
set core_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_core_divider*]
create_generated_clock -name core_clk -source [get_ports lane_clk] -master_clock lane_clk -edges {1 2 5} [get_pins -of_objects $core_gate -filter "direction == output"]

# test mode
# Shift is not part of this case, so scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# ports
set_input_delay -clock lane_clk 0 [get_ports d_in]
set_output_delay -clock lane_clk 0 [get_ports d_out]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
