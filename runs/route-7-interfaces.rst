Outside interfaces on route-7
=============================

Route-7 is a clean build of both levels from commit ffc0e51. The synthesis,
final and view folders of each level were copied from that build (the final
DEF of both levels compares equal to the source), and every figure here comes
from the copy: the clock arrival at every outside interface from ``make
integration-figures``, the hold paths from the flat timing of ``make
check-flat-timing`` (its per-interface reports at FF, tabulated by
``scripts/hold_paths.py``), and the insertion and skew from ``make
check-clock-targets``. Hold is read at FF, and the timer ran on four threads.

What changed against route-6
----------------------------

Route-7 differs from route-6 (commit 484cd9e) only in the top's route stage.
In each round of sender delays, hold repair places its delay cells beside
their driver, and on route-6 two of them (``hold25481`` and ``hold25497``)
drove the data pins ``wd_in[120]`` and ``wd_in[119]`` of
``u_rx_buffer3.u_sram1`` 83 um away at 424 ps of slew at SS, against the
kit's 320 ps limit, and sign-off's electrical check failed on them. The route
stage now runs a design repair after the hold repair of each round, and it
resized both cells to ``BUFx2_ASAP7_75t_SL``. Their nets now have 129 ps at
SS in the flat timing. The partition's layout is unchanged.

The resize added no cell and moved no figure of the Coronado-LRA
integration notes. The flow report of the top agrees with route-6 to 0.1 ps
at SS and FF. Both hold tables below are the same as those of route-6 line
for line, and so are the clock arrivals per interface, the pins, the supply
straps and the longest nets with their slews. The layout checks that ran
still pass (clock targets 32 of 32, flat timing 12 of 12).

=================================================  ======================  ======================
Figure (top, final, extracted)                     route-6                 route-7
=================================================  ======================  ======================
Cells, buffers                                     44,563, 22,468          44,563, 22,468
Cell area (um2)                                    5,787                   5,787
WNS at SS, lane / core / cfg (ps)                  +96.7 / +69.7 / +323.7  +96.7 / +69.7 / +323.7
Hold WNS at FF, lane / core / cfg (ps)             +13.4 / +10.9 / +12.5   +13.4 / +10.9 / +12.5
Insertion lane / core / cfg, SS (ps)               482 / 533 / 474         482 / 533 / 474
Insertion lane / core / cfg, FF (ps)               302 / 320 / 295         302 / 320 / 295
Skew across the block, lane / core / cfg, SS (ps)  69.0 / 91.1 / 3.3       69.0 / 91.1 / 3.3
Worst crossing offset SS / FF (ps)                 65.5 / 46.4             65.5 / 46.4
Flat setup WNS at SS, lane_clk (ps)                +87.6                   +87.6
Flat hold WNS at FF, func / shift (ps)             +6.6 / +6.8             +6.6 / +6.8
Mean PHY register arrival, SS (ps)                 471                     471
Slew at the two SRAM data pins, SS (ps)            424                     129
=================================================  ======================  ======================

The route-6 slew is the electrical check's figure. The route-7 slew is that
of ``scripts/interface_clocks.tcl`` at SS with the two nets as its net list::

  net net25469 129.2 1 hold25481/Y u_rx_buffer3.u_sram1.u_ram/wd_in[120] 1 0 u_rx_buffer3.u_sram1.u_ram/wd_in[120]
  net net25485 129.6 1 hold25497/Y u_rx_buffer3.u_sram1.u_ram/wd_in[119] 1 0 u_rx_buffer3.u_sram1.u_ram/wd_in[119]

The worst functional hold slack is still 6.65 ps at ``d2d_rx_flit[479]``,
which the flat timing's summary rounds to 6.6 ps and the tables below to
6.7 ps::

  core_clk      func   ff      hold   6.6     0.0  0 (0 from ports)  pass    u_d2d_port0.d2d_rx_flit[479]$_DFFE_PP_/QN to d2d_rx_flit[479]
  scan_clk      shift  ff      hold   6.8     0.0  0 (0 from ports)  pass    u_d2d_port0.d2d_rx_flit[479]$_DFFE_PP_/QN to d2d_rx_flit[479]
  insertion core_clk              func   ss      532.8     700    pass    48488 sinks, latest u_channel_port1.tx_flit[217]$_DFF_P_/CLK
  skew core_clk across the block  func   ss      91.1      100    pass    u_d2d_port3.tx_flit[316]$_DFF_P_/CLK to u_channel_port1.tx_flit[217]$_DFF_P_/CLK

Hold at the outside interfaces
------------------------------

The columns are those of the route-5 record. Times are in ps from the
clock's source, and the slack also counts 8 ps of uncertainty, the
reconvergence pessimism and the library hold time.

Functional mode, FF (route-7):

=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
Interface  Startpoint                                              Endpoint                                                Launch clock  External  Delay cells  Arrival  Capture clock  Slack
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
phy_in     phy_rx_data[277]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[21]$_DFF_P_  274.6         0.0       3 (89.7)     364.9    320.7          41.2
phy_in     phy_rx_data[274]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[18]$_DFF_P_  274.6         0.0       3 (89.5)     364.8    320.5          41.4
phy_in     phy_rx_data[276]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[20]$_DFF_P_  274.6         0.0       3 (90.0)     365.2    320.7          41.7
phy_in     phy_rx_data[273]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[17]$_DFF_P_  274.6         0.0       3 (90.6)     365.8    320.7          42.2
phy_in     phy_rx_data[269]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[13]$_DFF_P_  274.6         0.0       3 (90.7)     365.9    320.6          42.5
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[24]$_DFF_P_  phy_tx_data[632]                                        270.1         0.0       0            317.9    315.4          8.3
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[9]$_DFF_P_   phy_tx_data[617]                                        270.6         0.0       0            318.2    315.4          8.6
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[11]$_DFF_P_  phy_tx_data[619]                                        270.7         0.0       0            318.3    315.4          8.8
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[16]$_DFF_P_  phy_tx_data[624]                                        270.5         0.0       0            318.4    315.4          8.9
phy_out    u_channel2/g_lane[3].u_tx_gearbox.phy_data[0]$_DFF_P_   phy_tx_data[608]                                        269.6         0.0       0            318.6    315.4          9.1
d2d_in     d2d_tx_flit[721]                                        u_d2d_port1.tx_flit[209]$_DFF_P_                        274.0         0.0       1 (45.8)     325.9    295.1          19.4
d2d_in     d2d_tx_flit[657]                                        u_d2d_port1.tx_flit[145]$_DFF_P_                        274.0         0.0       2 (54.5)     331.7    296.5          23.5
d2d_in     d2d_tx_flit[534]                                        u_d2d_port1.tx_flit[22]$_DFF_P_                         274.0         0.0       3 (70.4)     345.0    301.2          30.1
d2d_in     d2d_tx_flit[538]                                        u_d2d_port1.tx_flit[26]$_DFF_P_                         274.0         0.0       3 (70.9)     345.4    301.3          30.4
d2d_in     d2d_tx_flit[829]                                        u_d2d_port1.tx_flit[317]$_DFF_P_                        274.0         0.0       3 (71.1)     346.0    301.6          30.9
d2d_out    u_d2d_port0.d2d_rx_flit[479]$_DFFE_PP_                  d2d_rx_flit[479]                                        266.0         0.0       0            318.1    317.3          6.7
d2d_out    u_d2d_port0.d2d_rx_flit[297]$_DFFE_PP_                  d2d_rx_flit[297]                                        265.7         0.0       0            318.3    317.3          6.8
d2d_out    u_d2d_port0.d2d_rx_flit[282]$_DFFE_PP_                  d2d_rx_flit[282]                                        265.0         0.0       0            318.4    317.3          6.9
d2d_out    u_d2d_port0.d2d_rx_flit[292]$_DFFE_PP_                  d2d_rx_flit[292]                                        265.6         0.0       0            318.4    317.3          6.9
d2d_out    u_d2d_port0.d2d_rx_flit[284]$_DFFE_PP_                  d2d_rx_flit[284]                                        265.6         0.0       0            318.4    317.3          6.9
axi_in     axi_wdata[3]                                            u_axi_regs.wdata_q[3]$_DFF_P_                           272.6         0.0       2 (59.0)     332.1    314.2          14.8
axi_in     axi_wdata[12]                                           u_axi_regs.wdata_q[12]$_DFF_P_                          272.6         0.0       2 (59.1)     332.2    314.1          15.1
axi_in     axi_wdata[9]                                            u_axi_regs.wdata_q[9]$_DFF_P_                           272.6         0.0       2 (59.4)     332.6    314.3          15.1
axi_in     axi_wdata[29]                                           u_axi_regs.wdata_q[29]$_DFF_P_                          272.6         0.0       2 (59.4)     332.6    314.3          15.1
axi_in     axi_awaddr[4]                                           u_axi_regs.awaddr_q[4]$_DFF_P_                          272.6         0.0       2 (59.7)     333.0    314.7          15.2
axi_out    u_axi_regs.write_error_q$_DFFE_PP_                      axi_bresp[1]                                            272.1         0.0       0            323.0    314.4          39.2
axi_out    u_axi_regs.axi_rdata[30]$_DFFE_PP_                      axi_rdata[30]                                           272.0         0.0       0            326.4    314.4          39.7
axi_out    u_axi_regs.axi_rdata[5]$_DFFE_PP_                       axi_rdata[5]                                            272.7         0.0       0            327.1    314.4          40.4
axi_out    u_axi_regs.axi_rdata[2]$_DFFE_PP_                       axi_rdata[2]                                            272.7         0.0       0            327.5    314.4          40.8
axi_out    u_axi_regs.axi_rdata[7]$_DFFE_PP_                       axi_rdata[7]                                            272.6         0.0       0            328.0    314.4          41.3
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====

Shift mode, FF (route-7):

=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
Interface  Startpoint                                              Endpoint                                                Launch clock  External  Delay cells  Arrival  Capture clock  Slack
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====
phy_in     phy_rx_data[277]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[21]$_DFF_P_  311.4         0.0       3 (89.7)     401.7    360.4          38.2
phy_in     phy_rx_data[274]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[18]$_DFF_P_  311.4         0.0       3 (89.5)     401.6    360.3          38.4
phy_in     phy_rx_data[276]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[20]$_DFF_P_  311.4         0.0       3 (90.0)     402.0    360.4          38.7
phy_in     phy_rx_data[273]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[17]$_DFF_P_  311.4         0.0       3 (90.6)     402.6    360.4          39.2
phy_in     phy_rx_data[269]                                        u_channel1/g_lane[0].u_rx_gearbox.phy_word[13]$_DFF_P_  311.4         0.0       3 (90.7)     402.7    360.3          39.5
phy_out    u_channel0/g_lane[3].u_tx_gearbox.phy_data[24]$_DFF_P_  phy_tx_data[120]                                        311.0         0.0       0            358.7    356.9          9.9
phy_out    u_channel0/g_lane[3].u_tx_gearbox.phy_data[9]$_DFF_P_   phy_tx_data[105]                                        311.5         0.0       0            359.0    356.9          10.2
phy_out    u_channel0/g_lane[3].u_tx_gearbox.phy_data[11]$_DFF_P_  phy_tx_data[107]                                        311.6         0.0       0            359.1    356.9          10.3
phy_out    u_channel0/g_lane[3].u_tx_gearbox.phy_data[16]$_DFF_P_  phy_tx_data[112]                                        311.4         0.0       0            359.3    356.9          10.5
phy_out    u_channel0/g_lane[3].u_tx_gearbox.phy_data[0]$_DFF_P_   phy_tx_data[96]                                         310.4         0.0       0            359.5    356.9          10.7
d2d_in     d2d_tx_flit[721]                                        u_d2d_port1.tx_flit[209]$_DFF_P_                        311.4         0.0       1 (45.8)     363.3    334.9          17.1
d2d_in     d2d_tx_flit[657]                                        u_d2d_port1.tx_flit[145]$_DFF_P_                        311.4         0.0       2 (54.5)     369.1    336.3          21.2
d2d_in     d2d_tx_flit[534]                                        u_d2d_port1.tx_flit[22]$_DFF_P_                         311.4         0.0       3 (70.4)     382.4    340.9          27.8
d2d_in     d2d_tx_flit[538]                                        u_d2d_port1.tx_flit[26]$_DFF_P_                         311.4         0.0       3 (70.9)     382.8    341.0          28.0
d2d_in     d2d_tx_flit[829]                                        u_d2d_port1.tx_flit[317]$_DFF_P_                        311.4         0.0       3 (71.1)     383.4    341.4          28.6
d2d_out    u_d2d_port0.d2d_rx_flit[479]$_DFFE_PP_                  d2d_rx_flit[479]                                        303.4         0.0       0            355.6    356.9          6.8
d2d_out    u_d2d_port0.d2d_rx_flit[297]$_DFFE_PP_                  d2d_rx_flit[297]                                        303.1         0.0       0            355.7    356.9          6.9
d2d_out    u_d2d_port0.d2d_rx_flit[282]$_DFFE_PP_                  d2d_rx_flit[282]                                        302.5         0.0       0            355.8    356.9          7.0
d2d_out    u_d2d_port0.d2d_rx_flit[292]$_DFFE_PP_                  d2d_rx_flit[292]                                        303.1         0.0       0            355.8    356.9          7.0
d2d_out    u_d2d_port0.d2d_rx_flit[284]$_DFFE_PP_                  d2d_rx_flit[284]                                        303.0         0.0       0            355.9    356.9          7.0
axi_in     axi_wdata[3]                                            u_axi_regs.wdata_q[3]$_DFF_P_                           311.4         0.0       2 (59.0)     370.9    353.9          13.8
axi_in     axi_wdata[12]                                           u_axi_regs.wdata_q[12]$_DFF_P_                          311.4         0.0       2 (59.1)     371.0    353.8          14.1
axi_in     axi_wdata[9]                                            u_axi_regs.wdata_q[9]$_DFF_P_                           311.4         0.0       2 (59.4)     371.4    354.1          14.1
axi_in     axi_wdata[29]                                           u_axi_regs.wdata_q[29]$_DFF_P_                          311.4         0.0       2 (59.4)     371.4    354.1          14.2
axi_in     axi_awaddr[4]                                           u_axi_regs.awaddr_q[4]$_DFF_P_                          311.4         0.0       2 (59.7)     371.8    354.5          14.2
axi_out    u_axi_regs.write_error_q$_DFFE_PP_                      axi_bresp[1]                                            309.6         0.0       0            360.5    356.9          11.7
axi_out    u_axi_regs.axi_rdata[30]$_DFFE_PP_                      axi_rdata[30]                                           309.5         0.0       0            363.9    356.9          15.1
axi_out    u_axi_regs.axi_rdata[5]$_DFFE_PP_                       axi_rdata[5]                                            310.1         0.0       0            364.5    356.9          15.7
axi_out    u_axi_regs.axi_rdata[2]$_DFFE_PP_                       axi_rdata[2]                                            310.1         0.0       0            364.9    356.9          16.1
axi_out    u_axi_regs.axi_rdata[7]$_DFFE_PP_                       axi_rdata[7]                                            310.1         0.0       0            365.4    356.9          16.6
=========  ======================================================  ======================================================  ============  ========  ===========  =======  =============  =====

Clock arrival at the outside interfaces
---------------------------------------

Arrivals from the ``lane_clk`` pin at the registers next to each group of
ports, midway between early and late, in the flat block with the partitions'
own netlists and parasitics, in ps:

===================================  ===========  =========  =================  =================  =================
Registers at                         Clock        Registers  SS mean (range)    TT mean (range)    FF mean (range)
===================================  ===========  =========  =================  =================  =================
``phy_rx_data``                      lane_clk     1024       471 (467 to 477)   359 (354 to 366)   295 (289 to 302)
``phy_tx_data``                      lane_clk     1024       471 (467 to 476)   359 (354 to 363)   295 (289 to 300)
D2D inputs                           core_clk     2056       453 (442 to 461)   345 (334 to 351)   284 (271 to 290)
D2D outputs                          core_clk     2061       452 (444 to 461)   343 (337 to 351)   283 (274 to 291)
AXI inputs                           cfg_clk      482        472 (471 to 474)   358 (357 to 360)   294 (292 to 295)
AXI outputs                          cfg_clk      40         472 (471 to 473)   358 (357 to 359)   293 (292 to 294)
``pctl_ack``, ``pctl_req``           cfg_clk      66         472 (471 to 474)   358 (357 to 360)   294 (292 to 295)
``phase_ref``                        lane_clk     1          469                356                292
``core_phase``, ``cfg_phase``        lane_clk     2          467 (464 to 469)   355 (354 to 356)   291
every lane_clk register              lane_clk     4226       471 (413 to 482)   359 (311 to 366)   295 (251 to 302)
every core_clk register              core_clk     48488      473 (442 to 533)   359 (334 to 397)   296 (271 to 320)
every cfg_clk register               cfg_clk      675        472 (471 to 474)   358 (357 to 360)   293 (292 to 295)
===================================  ===========  =========  =================  =================  =================

The report prints one decimal. Where a figure there ends in .5, we rounded
the timer's value at three decimals instead (every cfg_clk register at FF
is 293.476 ps, printed as 293.5 and given here as 293). The two photonics
groups are joined as a weighted mean.

Not checked
-----------

The sign-off of route-7 was still running, so there are no IR drop, power,
electrical or sign-off parasitics figures for it here, and the abutted-net
check, which reads those parasitics, was not run. Nor were the scan shift,
Vt mix, floorplan and model checks. The scan shift and floorplan checks read
stage folders that were not copied. The photonics ports have no hold table
of their own (the cfg_clk group's worst functional hold at FF is +12.4 ps at
``pctl_ack[27]``), and hold was not read at TT.
