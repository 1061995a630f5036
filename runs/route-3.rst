Both levels routed with the top's hold met
==========================================

Both levels were built again from synthesis on the RTL with the latest
protocol and sequencer changes (partition 55,685 cells, top 18,981 cells
with 7,153 flops), the partition first and the top on its new views. Setup
is read at SS and hold at FF, four threads, eight for the partition's
detailed route.

Two changes came from the previous top run.

The PHY inputs missed hold at the top by up to 25 ps, although the
partition met them by 7 ps on its own. The top times them against the mean
arrival of its own lane_clk registers, which come about 20 ps before the
partition's registers, and the derates on the top's longer clock paths add
the rest. A PHY port meets its partition's pin at the die's edge, where no
cell can stand, so the delay goes into the partition: three delay cells
(about 105 ps at FF) sit behind each of its 256 PHY input pins, out of the
380 ps of setup slack that these inputs had. At the top the PHY inputs now
meet hold with 17 ps.

The lane controls (``lane_request``, ``retrain``) had been delayed with the
TX flit registers, and their cfg_clk inputs then reached them up to 113 ps
late at SS. Only the TX flit and valid registers are delayed now, and every
crossing offset stays within 85 ps at SS and 51 ps at FF.

=======================================  ==============  ==============
Figure (final, extracted)                lra_channel     coronado_lra
=======================================  ==============  ==============
lane_clk WNS at SS (ps)                  +167.7          +119.9
core_clk WNS at SS (ps)                  +203.5          +79.6
cfg_clk WNS at SS (ps)                   --              +338.1
Setup TNS (ps)                           0               0
Hold WNS at FF (ps)                      +9.0            +12.3
Insertion at SS, mean or most (ps)       221 / 218       497 / 563 / 486 (most)
Skew in one clock at SS (ps)             5 / 9           lane 90, core 108 (with the
                                                         intended offsets), cfg 7
SRAMs ahead of partition (FF, ps)        --              30 to 48
TX senders behind partition (FF, ps)     --              32 to 48
Crossing offsets SS / FF (ps)            6 / 5           85 / 51
Clock-pin slew, most at SS (ps)          34.0            39.2
Global route overflow                    0               0
Router violations, check_drc             0, 0            0, 0
Cells, buffers                           66,795, 9,418   49,517, 27,637
Cell area (um2), utilization             9,699, 62%      6,123, 56%
=======================================  ==============  ==============

The top's core_clk margin of 80 ps is on the partition outputs into the RX
buffer's occupancy count, a path that the new RTL added. Most of the top's
buffers are hold cells: each input port needs 60 to 90 ps at FF against its
budget, and the TX senders' own inputs need some because they clock late.

Sign-off
--------

The partition's whole run passed every check of the layout, timing, logic
and decks (drc, lvs, ir, power, slack with setup +170 ps and hold +9 ps,
clocks, electrical, rtl, equiv, gatesim on that bench). It failed only on
``record`` (no row in runs/signoff.csv yet) and left ``mutants`` open. A
second run with ``--record`` then failed gatesim and mutants on the bench's
new ``resets`` run, which fails on the RTL as well, so no record was
written.

At the top a partial run (placement, macros, grid, lvs, slack, clocks,
electrical, parasitics and the constraint checks) passed slack in all 48
items, lvs with the partition's GDS merged, grid, placement and macros. It
found ``rst_n`` and ``cfg_rst_n`` bare, because setup repair had taken out
their port buffers. Those are kept now, and the layout in the table above
has them. It also found 2,064 nets without parasitics: the 2,048 PHY nets,
each a top port that lies on its partition's pin at the die's edge with no
wire between, and the 16 nets between each SRAM's own clock buffer and its
first delay cell, each of which had the same name as its buffer. Those nets
have names of their own now, not yet checked again. Not checked yet at the
top: drc, power, ir, levels and the checks of function and logic.
