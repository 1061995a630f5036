# Block top: four channel partitions, sixteen RX buffer SRAMs, sequencer and registers. The specification's limits.
kind = "block"
kit = "asap7"
cells = 36000                    # twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }   # each RX buffer SRAM at full load

# Functional mode: lane_clk 1.125 GHz, core_clk and cfg_clk divided by 2 and 4, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026666]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.106666]

# Scan shift: 100 MHz test clock, dividers held
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# South: PHY words on lane_clk
[[timing.port]]
name = ["phy_rx_data*", "phy_tx_data*"]
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.31]

# North: die-side flits, valid and credit on core_clk
[[timing.port]]
name = ["d2d_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# West: AXI4-Lite and the photonics controller on cfg_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.95]
output_ns = [0.0, 1.95]

[[timing.port]]
name = ["pctl_*"]
modes = ["func"]
input_ns = [0.0, 1.75]
output_ns = [0.0, 1.75]

# Throughput and latency from the bench (FIGURE lines)
[[goal]]
figure = "bench_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_retune_bits_per_lane_cycle"
min = 64

[[goal]]
figure = "bench_idle_cycles_per_change"
max = 4

[[goal]]
figure = "bench_rx_latency_cycles"
max = 10

[[goal]]
figure = "bench_tx_latency_cycles"
max = 8

# Worst case over every bench run that reports the figure
[[goal]]
figure = "bench_min_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_retune_bits_per_lane_cycle"
min = 64

[[goal]]
figure = "bench_max_idle_cycles_per_change"
max = 4

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 8

# Outline fixed at RTL freeze: die 628.128 x 261.900 um (2.4:1), 54% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
min = 164506.72
max = 164506.73
