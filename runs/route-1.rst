Partition from placement to GDS and views
=========================================

The partition was taken from its placed database through the clock tree,
global and detailed routing, fill and the final checks to a GDS, an abstract,
a netlist, parasitics and a timing model for each of SS, TT and FF. The
netlist is the one synthesized after the change to twelve scan chains
(55,554 cells, 11,542 flops, 12 chains of 961 or 962 flops). Setup is read at
SS and hold at FF, four threads, eight for the detailed route.

The tree is one tree from the north-edge ``lane_clk`` pin, built from LVT
buffers with clock wires priced as M5, with the core divider's gate left as
it is so that its branch is balanced against the lane registers. It came out
at 216 ps of insertion at SS (129 ps at FF, about 150 ps at TT), with about
10 ps of skew in each clock and lane/core offsets within 11 ps on the crossing
paths.

Three runs decided the settings.

* Global routing with a quarter of each layer kept back, as the kit's flow
  does, overflowed on 11 gcell edges at the pin rows of the north and south
  edges, and 15% still left 2 after repair. 10% routes with no overflow and
  the detailed route closes in five iterations with no violation.
* Hold repair after the tree used 4,748 buffers, most of them on scan inputs
  of flops that follow each other on a chain. The 10 ps margin is kept,
  because flat timing at the top reads hold inside a block a few ps worse.
* The first check of the routed layout failed on two bare input ports
  (``retrain`` and ``tx_valid`` met an AND gate) and on the slew of the
  scan-enable tree (177 flop pins at up to 416 ps against 320 ps). The clock
  tree stage now buffers inputs that meet logic, and repairs the scan-enable
  nets with their case analysis lifted, because the timer gives a held net no
  slew. The worst scan-enable slew is then 253 ps.

======================================  =========  =======================
Figure                                  Placement  Final (extracted)
======================================  =========  =======================
lane_clk WNS at SS (ps)                 +323.3     +244.5
core_clk WNS at SS (ps)                 +273.1     +214.1
Setup TNS (ps)                          0          0
Hold WNS at FF (ps)                     -14.4      +3.4 (lane), +7.7 (core)
Insertion lane / core at SS (ps)        --         215.6 / 215.7 (mean)
Skew lane / core at SS (ps)             --         7.9 / 10.2
Clock-pin slew, most at SS (ps)         --         33.5
Global route overflow                   --         0
Router violations, check_drc            --         0, 0
Cells (no fill or taps)                 60,796     67,044
Cell area (um2), utilization            9,143, 59%  9,695, 62%
======================================  =========  =======================

Sign-off on the first routed layout passed placement, routing, slack (30 of
30 items, worst setup 224 ps, worst hold 2.6 ps), clocks, constrained and
sdc, and failed electrical as above. The figures in the table are those of
that layout. Not checked in this run: drc, lvs, power, ir and the checks of
function and logic, which need a whole run.
