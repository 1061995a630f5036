Top from placement to GDS
=========================

The top was placed again on the netlist with eight top chains and the routed
partition's views, and taken through its clock tree, global and detailed
routing, fill and the final checks to a GDS that holds the partition's own
GDS. Setup is read at SS and hold at FF, four threads.

Placement without the crosstalk cure
------------------------------------

The placer's repair also buffers nets that switching neighbours could
disturb, which no limit asks for. At the top it put 22,872 buffers on the
long nets between the partitions, the SRAMs and the D2D registers. With that
cure off in every stage the top placed with 2,972 buffers instead of 23,224,
and its slack was no worse (core_clk +202 ps, cfg_clk +202 ps). The
partition came out the same either way.

The tree
--------

The tree builder would put the SRAMs and the partitions on one tree of their
own, so the SRAM clock pins are taken off before the tree and the builder
balances the partitions' pins, by their models' own insertion, against the
top's registers. Each SRAM then hangs on the lane_clk register tree through a
tap buffer beside a tree net and a buffer at its pin edge, on the latest net
within 200 um that brings it about 30 ps (FF) ahead of its partition's core
registers, with delay cells for the rest. The 522 registers at each partition
that send flits, the valid bit and the lane controls into it get rows of
delay cells on their clock until each is at least 30 ps behind the
partition's core registers.

The routed trunk runs up to 20 ps faster than the placement estimate, and
faster again once extracted, so the offsets set at the tree drifted: the
senders ended 14 to 38 ps behind the partitions. The senders that global
routing leaves short of 32 ps get another row there, and those that the
extracted detailed route leaves short get one more row a round, routed in
place, with hold mended on their inputs.

Routing
-------

The first global route overflowed on 14,471 gcell edges, all at the south
edge. Hold repair had put delay cells on the PHY nets, which run from a top
port straight onto a partition pin at the die's edge, and those cells could
only stand in the channels between partitions. The PHY nets are now left to
the partition (dont_touch at the top), and global routing has no overflow.

The first detailed route stopped at once: 4,272 SRAM pins had no access
point. The SRAM row stood at 122.31 um, a multiple of the row height but not
of the M4 track pitch, on which the SRAM pins lie. The row now starts on a
2.16 um grid common to both (123.12 um), and the detailed route closes with
no violation in 26 s.

Results
-------

======================================  =========  =======================
Figure                                  Placement  Final (extracted)
======================================  =========  =======================
lane_clk WNS at SS (ps)                 -135.0     +155.4
core_clk WNS at SS (ps)                 +201.9     +204.1
cfg_clk WNS at SS (ps)                  +202.1     +375.3
Setup TNS (ps)                          -2,441     0
Hold WNS at FF (ps), lane / core / cfg  +2.6 / -10.2 / -10.1  -25.0 / +11.4 / +12.6
Insertion at SS, most (ps)              --         lane 496, core 582, cfg 495
SRAMs ahead of partition (FF, ps)       --         29 to 42
Senders behind partition (FF, ps)       --         32 to 49
Crossing offsets (SS / FF, ps)          --         within 92 / 53
Clock-pin slew, most at SS (ps)         --         48.1
Global route overflow                   --         0
Router violations                       --         0
Cells, buffers (top's own)              22,805, 2,972  47,382, 27,705
======================================  =========  =======================

The placement's lane_clk misses were the partition scan feedthroughs, which
the constraints now give 100 ps outside. The hold that fails at the top is
the PHY input ports, which meet a partition pin at the edge and are held in
the partition's own constraints; the top's SDC still times them against its
own mean arrival (worst -25 ps). Most of the top's buffers are hold cells:
every input port needs 60 to 90 ps at FF, because its budget counts from the
mean clock arrival and the 5% derates leave no common clock path to credit,
and the senders' own inputs need some too.

Not checked in this run: drc, lvs, power and ir of the top.
