Release 1.0
===========

Release 1.0 is commit 9619b52. A fresh clone of that commit, with
``build/`` starting empty, ran ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--release`` on 2026-12-26 from 13:02 to 16:42 UTC (3 h 40 min).
That one command rebuilt both levels to GDS (12 minutes), ran ``make
handoff`` (10 minutes), ran ``signoff run -j 12 --release`` on the partition
(27 minutes) and on the top (2 h 44 min), and then ran the own checks
(``make checks`` and ``make checks-targets``, 3 minutes). The top's run took
28 minutes longer than T5. For 34 minutes of it, a landing check of a later
commit ran beside it on six cores, and its figures still came out equal to
T5's.

The release run is R1 in ``runs.csv``, with one row for each level. The
commits after 9619b52 hold this record, the reference model's mended
training markers, a new case in the bench's linkup run and the model's
self-test in CI. None of them changes the RTL, the constraints, the flow or
the sign-off configuration.

Layouts and hand-off
--------------------

The router and the placer log a sha256 for every file they write. All 96 of
those files, at both levels and up to each level's ``route.def``, match the
clean run of c620a2f (route-8), so the release layouts are route-8's and
route-7's. The hand-off built at both levels, and its manifests name commit
9619b52f103b (``handoff/lra_channel-manifest-1.0.txt`` and
``handoff/coronado_lra-manifest-1.0.txt``, copies of the build's
``manifest.txt``). At both levels, the standalone SDCs timed the same as the
committed constraints in every row at SS and FF in both modes, with 0.000 ps
of difference (``handoff/lra_channel-timing-1.0.txt`` and
``handoff/coronado_lra-timing-1.0.txt``).

The partition
-------------

The partition's release sign-off ended with::

  SIGNOFF PASS lra_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

All 28 checks passed. The record check held the 20 recorded figures to
``runs/signoff.csv``, and all 20 passed. Apart from the RTL simulation's
seconds, every figure in the report equals S6's: setup +172.4 ps at SS,
hold +8.4 ps at FF, IR drop 0.23% on each rail, 24.2 mW, and 100% line and
branch coverage. The partition is signed off for release 1.0.

The top
-------

The top's release sign-off ended with::

  SIGNOFF FAIL coronado_lra (not signed off): 29 passed; failed: parasitics; not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open item. The parasitics check, which stood OPEN
on its pending row in T5, is therefore counted as failed::

  FAIL  parasitics   0 of 3 items passed, 5578 s
        fail SS: 2048 of 53094 loaded nets have no or partial parasitics (unrouted or open?): phy_rx_data[0], ...
        [open: tool: the 2,048 PHY nets join a top port to its partition's pin by abutment at the die's edge, ...]

The other 29 checks passed. The record check passed 21 of 21 figures.
Apart from the RTL simulation's seconds, every figure in the report equals
T5's: setup +64.3 ps at SS (through the partition's model of ``rx_valid``),
hold +4.7 ps in shift and +10.4 ps in func at FF, electrical 13 of 13, IR
drop 1.09% on VDD and 1.35% on VSS, 232.6 mW, clocks 16 of 16, and 100% line
and branch coverage with one branch excluded.

The release goes ahead with the top not signed off. Its only failure is the
``tool:`` row: the 2,048 PHY nets join a top port to its partition's pin by
abutment and have no wire, so the extraction writes no net for them. The
project's own check stands in for the failed one.

The own checks
--------------

The own checks ran on the release layouts and gave the same results as in
the clean run of c620a2f:

======================================  ===================================================
Check                                   Result
======================================  ===================================================
divider phase                           24 releases, 0 mismatches
unknowns after reset                    0 unknown control outputs (3,060 samples, twice)
floorplan                               18 and 78 items passed
scan shift                              12 and 56 chains, 0 wrong bits
Vt mix                                  SLVT 0.1%, 0.6%, 0.2% flat
clock targets                           32 passed: insertion 482 / 533 / 474 ps
                                        (lane / core / cfg at SS), skew 69 / 91 / 3 ps,
                                        11.3 ps within each partition
flat timing                             12 of 12 groups: setup +87.6 ps lane_clk,
                                        +173.2 ps core_clk at SS; hold +6.6 ps func,
                                        +6.8 ps shift at FF
abutted nets                            53,098 nets, 2,048 without parasitics, all abutted
                                        with no wire, 0 failed
timing models                           318 groups passed, 12 failed (the known misses)
======================================  ===================================================

Each bad case failed as it must. The 12 groups that the model check fails
are the same 12 as on route-6 and route-8. The partition's late arcs of
``rx_flit`` and ``rx_valid`` are +109 to +265 ps too large, which is
pessimistic. The top's setup arcs of ``rst_n`` and ``cfg_rst_n`` are off by
-265 to -421 ps, because they count the synchronizers' clock latency. The
integration notes give the figures to time these two resets with.

``make signoff`` ended with ``signoff: failed: signoff-coronado_lra
checks-targets`` and exit status 2.

Not run for the release: the Murphi models (``make model``) and the proofs
of the surviving mutants (``make prove-survivors``). Both run outside
``make signoff``, and their last results are listed in the README.

The report excerpts are ``reports/lra_channel-release-1.0.txt`` and
``reports/coronado_lra-release-1.0.txt``.
