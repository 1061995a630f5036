Both levels on the RTL with the review fixes
============================================

Both levels were built again from synthesis on the RTL of the review fixes
(design review P1, P2, P3, P5 and L5): the receiver re-bases only on a pure
drain, a change waits while the far transmitter trains, the TX gearbox
samples the lane reset once a word, ``LANE_ENABLE`` is set only by
``rst_n``, and the retune hold samples the request after its reset gate.
Setup is read at SS and hold at FF, four threads, eight for the partition's
detailed route.

The first partition of this run came out 0.432 um wider (142.776 um), since
the floorplan still derived the die from each synthesis at 52% and the fixes
add 13 flops. The outline fixed at RTL freeze is now a setting of each level,
and both levels were built again at it. Nothing else in the flow changed.

=======================================  ====================  ===================  =================  =================
Figure (final, extracted)                lra_channel route-4a  lra_channel route-5  top route-4b       top route-5
=======================================  ====================  ===================  =================  =================
Die (um)                                 142.344 x 111.240     142.344 x 111.240    628.128 x 261.900  628.128 x 261.900
lane_clk WNS at SS (ps)                  +167.7                +168.4               +105.5             +107.2
core_clk WNS at SS (ps)                  +203.5                +204.2               +111.3             +84.9
cfg_clk WNS at SS (ps)                   --                    --                   +387.8             +371.0
Hold WNS at FF, lane / core (ps)         +9.0 / +9.2           +7.9 / +7.3          +13.8 / +9.6       +14.6 / +12.6
core_clk skew across the block, SS (ps)  --                    --                   68.8               60.8
lane_clk skew across the block, SS (ps)  --                    --                   89.5               81.3
Insertion lane / core / cfg, SS (ps)     --                    --                   477 / 506 / 467    472 / 494 / 457
Worst crossing offset SS / FF (ps)       --                    --                   85 / 51            70 / 48
Flat setup WNS at SS, lane_clk (ps)      --                    --                   +65.6              +107.4
Flat hold WNS at FF, func / shift (ps)   --                    --                   +2.4 / +2.2        +7.9 / +5.5
Router violations, DRC                   0, 0                  0, 0                 0, 0               0, 0
Cells, buffers                           66,795, 9,418         67,065, 9,561        40,491, 18,262     38,955, 16,884
Flops                                    11,542                11,555               --                 7,153
Cell area (um2)                          9,699                 9,721                5,597              5,433
=======================================  ====================  ===================  =================  =================

The top's core_clk setup slack fell from +111 to +85 ps on the path from
the partition's ``rx_valid`` into the RX buffer's occupancy count, which the
fixes do not touch; it moves with placement. The flat figures come from
``make checks-targets`` on route-5: the clock check passes 32 of 32 items,
the flat timing 12 of 12, the scan shift 68 of 68 chains, the Vt mix 3 of 3
and the floorplan targets 18 and 78 of their items. The abutted-net check
reads the top's sign-off parasitics, which no run has written for route-5
yet, and it fails for that reason.

::

  skew core_clk across the block  func   ss      60.8      100    pass    u_d2d_port0.d2d_rx_flit[446]$_DFFE_PP_/CLK to u_channel_port3.tx_flit[178]$_DFF_P_/CLK
  crossing core_clk to lane_clk   func   ss      69.6      100    pass
  core_clk      func   ff      hold   8.5     0.0  0 (0 from ports)  pass    u_channel0/g_lane[2].u_deskew.words[1][12]$_DFFE_PP_/QN to u_channel0/g_lane[2].u_deskew.words[3][49]$_DFFE_PP_/SI
  scan_clk      shift  ff      hold   5.5     0.0  0 (0 from ports)  pass    u_channel2/g_lane[3].u_tx_gearbox.phy_data[24]$_DFF_P_/QN to phy_tx_data[632]

Hold at the outside interfaces
------------------------------

The flat timing now also writes the five worst hold paths through each
outside interface at FF, in both modes, and ``scripts/hold_paths.py``
tabulates them. Times are in ps from the clock's source. "Launch clock" is
the clock arrival at the launching register, or for an input the arrival at
the reference pin that its input delay counts from. "External" is the input
or output delay for hold that the constraints give (0: the outside must hold
its data for as long as the clock takes to reach that reference pin).
"Capture clock" is the arrival at the capturing register or the output's
reference pin. The slack also counts 8 ps of uncertainty, the reconvergence
pessimism and the library hold time.

In functional mode the PHY inputs have 42 ps of hold, set by three HB4 delay
cells (90 ps) that the partition keeps at each PHY input. The PHY outputs
(+8.0 ps) and the D2D outputs (+9.8 ps) have the least: these are a
register's clock-to-output and a short wire against a capture reference
that arrives 45 to 50 ps after the launch clock, with no delay cell, so the
PHY and the D2D adapter must supply their own hold time after their clock
pin. The D2D and AXI inputs have 21 and 16 ps behind two or three delay
cells. In shift mode every port is timed on scan_clk, and the least margin
is again at the PHY outputs (+5.5 ps).

Functional mode, FF (route-5):

=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
Interface  Startpoint                                              Endpoint                                                Launch clock  External  Delay cells  Arrival  Capture clock  Slack
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
phy_in     phy_rx_data[789]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[21]$_DFF_P_  269.2         0.0       3 (89.7)     359.4    314.4          42.1
phy_in     phy_rx_data[786]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[18]$_DFF_P_  269.2         0.0       3 (89.5)     359.4    314.2          42.2
phy_in     phy_rx_data[788]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[20]$_DFF_P_  269.2         0.0       3 (90.0)     359.8    314.3          42.5
phy_in     phy_rx_data[785]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[17]$_DFF_P_  269.2         0.0       3 (90.6)     360.4    314.4          43.1
phy_in     phy_rx_data[781]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[13]$_DFF_P_  269.2         0.0       3 (90.7)     360.4    314.2          43.3
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[24]$_DFF_P_  phy_tx_data[632]                                        264.1         0.0       0            311.8    309.5          8.0
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[9]$_DFF_P_   phy_tx_data[617]                                        264.6         0.0       0            312.1    309.5          8.3
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[11]$_DFF_P_  phy_tx_data[619]                                        264.6         0.0       0            312.2    309.5          8.4
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[16]$_DFF_P_  phy_tx_data[624]                                        264.4         0.0       0            312.4    309.5          8.6
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[0]$_DFF_P_   phy_tx_data[608]                                        263.5         0.0       0            312.6    309.5          8.7
d2d_in     d2d_tx_flit[486]                                        u_d2d_port0.tx_flit[486]$_DFF_P_                        269.4         0.0       3 (80.2)     350.1    315.5          20.9
d2d_in     d2d_tx_flit[51]                                         u_d2d_port0.tx_flit[51]$_DFF_P_                         269.4         0.0       2 (72.2)     342.5    306.9          22.4
d2d_in     d2d_tx_flit[159]                                        u_d2d_port0.tx_flit[159]$_DFF_P_                        269.4         0.0       2 (63.8)     334.0    308.2          22.4
d2d_in     d2d_tx_flit[329]                                        u_d2d_port0.tx_flit[329]$_DFF_P_                        269.4         0.0       3 (77.3)     347.5    311.4          22.5
d2d_in     d2d_tx_flit[73]                                         u_d2d_port0.tx_flit[73]$_DFF_P_                         269.4         0.0       2 (63.1)     333.1    307.2          22.6
d2d_out    u_d2d_port0.d2d_rx_flit[239]$_DFFE_PP_                  d2d_rx_flit[239]                                        262.4         0.0       0            312.0    312.5          9.8
d2d_out    u_d2d_port0.d2d_rx_flit[254]$_DFFE_PP_                  d2d_rx_flit[254]                                        262.5         0.0       0            313.1    312.5          10.9
d2d_out    u_d2d_port0.d2d_rx_flit[240]$_DFFE_PP_                  d2d_rx_flit[240]                                        262.3         0.0       0            313.3    312.5          11.1
d2d_out    u_d2d_port0.d2d_rx_flit[243]$_DFFE_PP_                  d2d_rx_flit[243]                                        262.3         0.0       0            314.3    312.5          12.1
d2d_out    u_d2d_port0.d2d_rx_flit[193]$_DFFE_PP_                  d2d_rx_flit[193]                                        262.5         0.0       0            314.9    312.5          12.7
axi_in     axi_araddr[7]                                           u_axi_regs.araddr_q[7]$_DFF_P_                          266.7         0.0       2 (59.8)     327.1    308.2          15.9
axi_in     axi_wdata[31]                                           u_axi_regs.wdata_q[31]$_DFF_P_                          266.7         0.0       2 (60.5)     327.8    308.7          16.0
axi_in     axi_araddr[5]                                           u_axi_regs.araddr_q[5]$_DFF_P_                          266.7         0.0       2 (59.7)     326.9    308.3          16.1
axi_in     axi_araddr[9]                                           u_axi_regs.araddr_q[9]$_DFF_P_                          266.7         0.0       2 (59.7)     327.2    308.1          16.2
axi_in     axi_araddr[10]                                          u_axi_regs.araddr_q[10]$_DFF_P_                         266.7         0.0       2 (60.5)     327.7    308.2          16.6
axi_out    u_axi_regs.axi_rdata[27]$_DFFE_PP_                      axi_rdata[27]                                           266.7         0.0       0            318.9    308.3          41.0
axi_out    u_axi_regs.axi_rdata[21]$_DFFE_PP_                      axi_rdata[21]                                           266.1         0.0       0            319.0    308.3          41.1
axi_out    u_axi_regs.axi_rdata[28]$_DFFE_PP_                      axi_rdata[28]                                           266.4         0.0       0            320.4    308.3          42.5
axi_out    u_axi_regs.axi_rdata[25]$_DFFE_PP_                      axi_rdata[25]                                           266.7         0.0       0            320.5    308.3          42.6
axi_out    u_axi_regs.axi_rdata[31]$_DFFE_PP_                      axi_rdata[31]                                           266.6         0.0       0            320.8    308.3          43.0
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====

Shift mode, FF (route-5):

=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
Interface  Startpoint                                              Endpoint                                                Launch clock  External  Delay cells  Arrival  Capture clock  Slack
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
axi_in     axi_araddr[7]                                           u_axi_regs.araddr_q[7]$_DFF_P_                          300.4         0.0       2 (59.8)     360.7    340.4          17.4
axi_in     axi_wdata[31]                                           u_axi_regs.wdata_q[31]$_DFF_P_                          300.4         0.0       2 (60.5)     361.4    340.9          17.4
axi_in     axi_araddr[5]                                           u_axi_regs.araddr_q[5]$_DFF_P_                          300.4         0.0       2 (59.7)     360.5    340.4          17.6
axi_in     axi_araddr[9]                                           u_axi_regs.araddr_q[9]$_DFF_P_                          300.4         0.0       2 (59.7)     360.8    340.3          17.7
axi_in     axi_araddr[10]                                          u_axi_regs.araddr_q[10]$_DFF_P_                         300.4         0.0       2 (60.5)     361.4    340.4          18.1
axi_out    u_axi_regs.axi_rdata[27]$_DFFE_PP_                      axi_rdata[27]                                           297.4         0.0       0            349.5    344.1          20.2
axi_out    u_axi_regs.axi_rdata[21]$_DFFE_PP_                      axi_rdata[21]                                           296.7         0.0       0            349.6    344.1          20.4
axi_out    u_axi_regs.axi_rdata[28]$_DFFE_PP_                      axi_rdata[28]                                           297.0         0.0       0            351.0    344.1          21.8
axi_out    u_axi_regs.axi_rdata[25]$_DFFE_PP_                      axi_rdata[25]                                           297.4         0.0       0            351.1    344.1          21.9
axi_out    u_axi_regs.axi_rdata[31]$_DFFE_PP_                      axi_rdata[31]                                           297.2         0.0       0            351.5    344.1          22.2
phy_in     phy_rx_data[789]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[21]$_DFF_P_  300.4         0.0       3 (89.7)     390.6    346.5          41.1
phy_in     phy_rx_data[786]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[18]$_DFF_P_  300.4         0.0       3 (89.5)     390.5    346.4          41.2
phy_in     phy_rx_data[788]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[20]$_DFF_P_  300.4         0.0       3 (90.0)     390.9    346.5          41.5
phy_in     phy_rx_data[785]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[17]$_DFF_P_  300.4         0.0       3 (90.6)     391.5    346.6          42.1
phy_in     phy_rx_data[781]                                        u_channel3/g_lane[0].u_rx_gearbox.phy_word[13]$_DFF_P_  300.4         0.0       3 (90.7)     391.6    346.4          42.3
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[24]$_DFF_P_  phy_tx_data[632]                                        294.7         0.0       0            342.4    344.1          5.5
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[9]$_DFF_P_   phy_tx_data[617]                                        295.2         0.0       0            342.7    344.1          5.8
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[11]$_DFF_P_  phy_tx_data[619]                                        295.3         0.0       0            342.8    344.1          5.9
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[16]$_DFF_P_  phy_tx_data[624]                                        295.1         0.0       0            343.0    344.1          6.1
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[0]$_DFF_P_   phy_tx_data[608]                                        294.1         0.0       0            343.2    344.1          6.3
d2d_in     d2d_tx_flit[486]                                        u_d2d_port0.tx_flit[486]$_DFF_P_                        300.4         0.0       3 (80.2)     381.0    347.7          19.6
d2d_in     d2d_tx_flit[51]                                         u_d2d_port0.tx_flit[51]$_DFF_P_                         300.4         0.0       2 (72.2)     373.4    339.0          21.1
d2d_in     d2d_tx_flit[159]                                        u_d2d_port0.tx_flit[159]$_DFF_P_                        300.4         0.0       2 (63.8)     364.9    340.4          21.2
d2d_in     d2d_tx_flit[329]                                        u_d2d_port0.tx_flit[329]$_DFF_P_                        300.4         0.0       3 (77.3)     378.4    343.6          21.2
d2d_in     d2d_tx_flit[73]                                         u_d2d_port0.tx_flit[73]$_DFF_P_                         300.4         0.0       2 (63.1)     364.0    339.4          21.3
d2d_out    u_d2d_port0.d2d_rx_flit[239]$_DFFE_PP_                  d2d_rx_flit[239]                                        293.0         0.0       0            342.6    344.1          5.7
d2d_out    u_d2d_port0.d2d_rx_flit[254]$_DFFE_PP_                  d2d_rx_flit[254]                                        293.1         0.0       0            343.8    344.1          6.8
d2d_out    u_d2d_port0.d2d_rx_flit[240]$_DFFE_PP_                  d2d_rx_flit[240]                                        293.0         0.0       0            344.0    344.1          7.0
d2d_out    u_d2d_port0.d2d_rx_flit[243]$_DFFE_PP_                  d2d_rx_flit[243]                                        292.9         0.0       0            344.9    344.1          8.0
d2d_out    u_d2d_port0.d2d_rx_flit[193]$_DFFE_PP_                  d2d_rx_flit[193]                                        293.2         0.0       0            345.5    344.1          8.6
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
