# Channel partition: files, macros, modes and port budgets of the implementation
include = "signoff/lra_channel.limits.toml"
design = "designs/lra_channel.json"

[files]
synth = "build/lra_channel/synth/synth.v"
def = "build/lra_channel/final/final.def"
gds = "build/lra_channel/final/final.gds"

# The partition is tested where it stands in the top's bench, whose RX
# buffers need the SRAM's plain-write model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/lra_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lra_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Functional mode
# South: PHY words on lane_clk, against the PHY macro that abuts the partition
[[timing.port]]
name = ["phy_rx_data*", "phy_tx_data*"]
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# North: registered at both ends, and each hop closes within one lane period,
# of which the partition keeps half (derived in the functional constraints)
[[timing.port]]
name = ["lane_rst_n", "div_hold", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444444]
output_ns = [0.0, 0.444444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["core_rst_n", "tx_flit*", "tx_valid", "lane_request*", "retrain", "tx_credit", "rx_flit*", "rx_valid",
        "tx_mask*", "rx_mask*", "tx_run", "rx_aligned", "far_aligned", "rx_error", "dropped_words*"]
modes = ["func"]
input_ns = [0.0, 1.333333]
output_ns = [0.0, 1.333333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["lane_clk", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# Scan shift: every port on scan_clk, with 3 ns of the 10 ns period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
