Both levels on the current RTL, and core_clk's skew across the block
====================================================================

Both levels were built again from synthesis on the RTL of commit a353a1c,
which has the equal-halves idle word and the D2D port that takes nothing
while ``d2d_ready`` is low. The flow keeps the port buffers through setup
repair and names each SRAM's clock net apart from its buffer. Setup is read
at SS and hold at FF, four threads, eight for the partition's detailed
route. The partition came out with the same figures as in route-3.

The own clock check on the first top (route-4a) found core_clk's skew across
the block at 132 ps at SS, over the 100 ps limit. The early end was the
top's D2D registers at 435 ps and the late end the TX senders into
``u_channel3`` at 568 ps. The senders were clocked at least 30 ps (FF)
behind their partition's core registers, and the rows of buffers that make
that lag grow to 42 to 98 ps at SS. The flat hold report showed that the lag
was not needed any more. The hop from a sender into the partition had 95 ps
of hold at FF, most of it in the delay that the partition keeps at its TX
inputs for its own input budget. So the senders are now clocked no earlier
than their partition's registers, with no further lag (route-4b). The hop
still has 65 to 74 ps of hold at FF flat, core_clk's skew across the block
fell to 69 ps, and the top lost 9,200 hold buffers.

==========================================  ==============  ==============  ==============
Figure (final, extracted)                   lra_channel     top, route-4a   top, route-4b
==========================================  ==============  ==============  ==============
lane_clk WNS at SS (ps)                     +167.7          +110.3          +105.5
core_clk WNS at SS (ps)                     +203.5          +110.4          +111.3
cfg_clk WNS at SS (ps)                      --              +350.3          +387.8
Hold WNS at FF (ps)                         +9.0            +10.6           +9.6
TX senders behind partition, SS (ps)        --              42 to 98        -15 to 35
TX senders behind partition, FF (ps)        --              32 to 55        0 to 19
core_clk skew across the block, SS (ps)     --              132.4 (FAIL)    68.8
lane_clk skew across the block, SS (ps)     --              90.6            89.5
Insertion lane / core / cfg, SS (ps)        --              477 / 568 / 465 477 / 506 / 467
Worst crossing offset SS / FF (ps)          --              91 / 59         85 / 51
Flat setup WNS at SS, lane_clk (ps)         --              +71.6           +65.6
Flat hold WNS at FF (ps)                    --              +3.3            +2.4
Global route overflow, router violations    0, 0            0, 0            0, 0
Cells, buffers                              66,795, 9,418   49,709, 27,480  40,491, 18,262
Cell area (um2)                             9,699           6,232           5,597
==========================================  ==============  ==============  ==============

The flat figures come from ``make check-clock-targets`` and ``make
check-flat-timing`` on each top with the partition's final netlist and
parasitics under all four instances. On route-4b the clock check passes 32
of 32 items, the flat timing 12 of 12 and the scan shift 68 of 68 chains.
The floorplan targets and the Vt mix passed on route-4a, whose placement
route-4b shares.

::

  skew core_clk across the block  func   ss      68.8      100    pass    u_d2d_port0.d2d_rx_flit[169]$_DFFE_PP_/CLK to u_channel_port0.tx_flit[15]$_DFF_P_/CLK
  insertion core_clk              func   ss      506.0     700    pass    48468 sinks, latest u_channel_port0.tx_flit[15]$_DFF_P_/CLK
  core_clk      func   ff      hold   2.4     0.0  0 (0 from ports)  pass    u_d2d_port3.d2d_rx_flit[22]$_DFFE_PP_/QN to d2d_rx_flit[1558]
  lane_clk      func   ff      hold   3.7     0.0  0 (0 from ports)  pass    u_channel2/g_lane[1].u_tx_gearbox.phy_data[15]$_DFF_P_/QN to phy_tx_data[559]
