Sign-off of lra_channel, run S1
===============================

The first whole sign-off of the partition, on its first routed layout
(netlist synthesized from the RTL of commit 94bac7e, clock tree, routing,
fill and GDS of the layout flow at that time), all modes and corners, eight
cores, 43 minutes. 23 checks passed; the report excerpt is
``reports/lra_channel-signoff-1.txt``.

Timing closed everywhere: setup slack 224 ps at SS (a scan input into the
collect unit's flit register), hold 2.5 ps at FF in shift and 4.8 ps in func
(PHY inputs into the RX gearbox), clock-pin slew 23 ps at TT against 60,
port-register skew 5 ps. Static IR drop was 0.20% on VDD and 0.21% on VSS
against the partition's 1% share, at 24.4 mW from the workload run. DRC, LVS
(traced metal, the kit has no device deck), routing, equivalence, the RTL
comparison and coverage (99.5% of lines, 99.5% of branches) passed.

What failed:

- ``electrical``: 177 scan-enable pins see 416 ps of slew at SS against the
  library's 320 ps. The scan_en buffer tree from placement is too thin for
  11,540 flops; the next layout repairs the scan_en net for slew.
- ``electrical``: ``retrain`` and ``tx_valid`` meet logic with no buffer at the
  port. Port buffers go on every input in the next layout.
- ``gatesim``: the ``errors`` run fails on the synthesized and the final
  netlist from random start states (seed 1 and all ones), where the bench sees
  the transmitter send data after four aligned training markers of which only
  three followed the far end's alignment. The RTL runs pass. The training
  exit and confirm rules change in the next RTL (see the specification's link
  training), and the run is repeated on the new netlists.
- ``mutants``: 23 of 30 caught, below the 85% bar; listed as open.
- ``record``: no row in ``signoff.csv`` yet; it is written once a run passes.

The layout flow rewrote the partition's final DEF while this run was in
progress, so the run is repeated on a layout that stays put.
