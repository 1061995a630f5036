# Block top: files, macros, modes, crossings and analog ports of the implementation
include = "signoff/coronado_lra.limits.toml"
design = "designs/coronado_lra.json"

[files]
synth = "build/coronado_lra/synth/synth.v"
def = "build/coronado_lra/final/final.def"
gds = "build/coronado_lra/final/final.gds"

# RX buffer SRAMs, simulated with the plain-write model
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# The hardened channel partition, placed four times
[[macro]]
name = "lra_channel"
lef = "build/lra_channel/views/lra_channel.lef"
gds = "build/lra_channel/views/lra_channel.gds"
lib = { slow = "build/lra_channel/views/lra_channel_ss.lib", typical = "build/lra_channel/views/lra_channel_tt.lib", fast = "build/lra_channel/views/lra_channel_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/coronado_lra.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coronado_lra.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# AXI4-Lite ports that the register map fixes
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so address bits 1:0 are ignored as the interface specifies"

[[timing.analog_port]]
name = ["phy_rx_data*", "phy_tx_data*"]
reason = "each PHY port meets only a pin of its channel partition, which abuts the PHY macro; the 310 ps budget is held in the partition's own configuration"

# Asynchronous resets: each reaches only the clears of its synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset, asserted at any time and released through the lane_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "configuration reset, asserted at any time and released through its cfg_clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high through shift; an assertion still reaches only the synchronizers, which run on scan_clk"

# Functional mode: the phase ports on lane_clk, registered at both ends, with
# half a lane period outside
[[timing.port]]
name = ["phase_ref", "core_phase", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.444444]
output_ns = [0.0, 0.444444]

# Functional mode: the idle scan chain ends, 100 ps outside, so that the
# feedthroughs to the partitions have the rest of the lane period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan shift: every port on scan_clk, with 3 ns of the 10 ns period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Drop counters at their top
# The saturating add serves DROPPED_FLITS and DROPPED_WORDS. A count grows by
# at most 31 a cfg cycle, so reaching 2^32 takes at least 1.4e8 cfg cycles of
# drops (half a second of operation), which no bench run reaches, and the bench
# may not preset a count inside the design.
[[coverage.exclude]]
module = "lra_axi_regs"
text = ["return sum[32] ? '1 : sum[31:0];"]
reason = "saturation of the 32-bit drop counters needs at least 1.4e8 cfg cycles of drops, beyond any simulation of bench length, and the bench cannot preset a count"
