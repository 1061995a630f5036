First placement of both levels
==============================

Netlists from the first full synthesis (partition 55,448 cells, 11,542 flops;
top 18,549 cells with the partitions as views), real SDCs with 5% derates,
ideal clocks, slow corner for setup and fast corner for hold, four threads.

Three runs decided the floorplan.

The first top placement used placement regions for the D2D registers, the
buffer logic, the clock band and the west logic. The placer closed each region
to every cell outside it, repair buffers and unnamed logic included, so about
16,000 of the 18,000 cells were pushed into the 12 um channels between
partitions. Legalization moved cells by up to 279 um and wire length grew by a
third. We dropped the regions; the pins and timing now pull the D2D registers
north and the AXI logic west, and the largest legalization move is 18 um.

The second run ended the top's scan chain 9 at the east end of the die, so
``u_d2d_port3`` to ``scan_out[9]`` missed by 224 ps. The chains are now
stitched in strips that run out from the port edge and back, so both ends of
every chain lie at its ports.

The third run is the one below. Its partition placement meets setup with
margin. At the top, all 39 failing endpoints were the partition scan
feedthroughs, ``scan_in`` to the partition scan pins 600 um away, which the
functional SDC budgeted at half a lane period. The top also carried 23,224
placement buffers, most of them the placer's crosstalk repair, which no limit
asks for; the next layout runs turn it off.

=============================  ============  ==============
Figure                         lra_channel   coronado_lra
=============================  ============  ==============
Die (um)                       142.3 x 111.2  628.1 x 261.9
Utilization, floorplan         51.9%         53.9%
Utilization, after placement   58.5%         55.8%
Cells after placement          59,500        41,791
lane_clk WNS (ps)              +317.6        -123.9
core_clk WNS (ps)              +274.3        +112.2
cfg_clk WNS (ps)               --            +183.3
Setup TNS (ps)                 0             -1,822 (39 ends)
Hold WNS at FF (ps)            -10.0         -10.1
Routing estimate, top 1% bins  1.037         1.015
=============================  ============  ==============

Not checked in this run: clock trees, routing, extracted parasitics and the
sign-off timing, which come with the routed layouts. The partition then had
ten scan chains of 1,154 flops; the RTL now declares twelve.
