# Channel partition (one per fiber, placed four times). The specification's limits.
kind = "block"
kit = "asap7"
cells = 50000                    # twice the planned 25,000 cells

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional mode: lane_clk 1.125 GHz and core_clk divided by 2, setup uncertainty 3% of each period, hold 8 ps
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

# Scan shift: 100 MHz test clock, dividers held
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline fixed at RTL freeze: die 142.344 x 111.240 um, 52% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
min = 15834.34
max = 15834.35
