Clean sign-off of both levels
=============================

Both levels were rebuilt and signed off by one ``make signoff`` on a fresh
clone of one commit, with ``build/`` starting empty, four threads for the
layout and ``SIGNOFF_ARGS=--record``. The first such run, on commit 484cd9e,
found an electrical miss at the top. The flow was corrected at its cause
(commit ffc0e51), and a second run on that commit signed off the partition
but had to stop before the top's verdict. The third run, on commit c620a2f
(documents and run records only after ffc0e51), gave the verdict at both
levels, and its figures are the ones that the README and
``runs/signoff.csv`` carry.

First run: commit 484cd9e (route-6, S4, T3)
-------------------------------------------

The layouts took 24 minutes for both levels. The partition's layout came
out byte for byte as on route-5 (``final.def`` compared equal). The top's
did not: its synthesis reads the partition's slow model as it stands, and
route-5's top had been synthesized against the model of the partition's
first, wider build, before the outline was fixed. Read against the final
model, the top has 44,563 cells against 38,955, most of the difference in
hold buffers (6,799 added at global route, 3,629 and 488 in the two rounds
after detailed routing).

The partition's whole sign-off, S4, ended in SIGNOFF PASS with 27 checks,
and its record left ``runs/signoff.csv`` unchanged, since every figure
equalled S3's. The top's, T3, passed lock, size, structure, design, equiv,
rtl, crossings, bench, coverage, placement, gatesim, mutants, grid, lvs,
macros, slack, corners, power and drc, left parasitics open on its pending
row, and failed electrical::

  FAIL  electrical   11 of 13 items passed, 3462 s
        fail slew/func/SS: 2 pins over; worst hold25481/Y 0.4325 ns (at most 0.32), hold25497/Y 0.4156 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst hold25481/Y 0.4325 ns (at most 0.32), hold25497/Y 0.4156 ns (at most 0.32)

The two cells are ``HB1xp67`` delay cells that the first hold round after
detailed routing placed beside their driver. Each drives one write-data pin
of ``u_rx_buffer3.u_sram1`` 83 um away (22.6 fF), 424 ps of slew at SS in
the flow's own timing on the extracted wires. No design repair ran after
that hold round. The run then stopped after drc with a full disk on the
machine, so ir, clocks, sdc, constrained, exceptions, routing, levels,
goals and record did not run, and no report was written for T3. The same
layouts were used for the integration notes' first refresh (run record
*Outside interfaces on route-6*).

The hand-off of this run built at both levels. Its timing check passed at
the partition and failed at the top in one row (scan_clk hold at FF, 7.041
against 9.406 ps), because a single standalone SDC per mode resolves the
port budgets' reference register with both corners loaded, while sign-off
resolves it per corner. The hand-off now writes one standalone SDC per mode
and corner (commit 29ec9ab), and the check agrees within 0.000 ps in every
row on the same layouts.

The fix
-------

The route stage now runs a design repair after the hold repair of each
round (commit ffc0e51). Only the top runs these rounds. In the second run
it found exactly these two slew violations in round 0 and resized both
cells to ``BUFx2_ASAP7_75t_SL``. Their nets now reach 129 ps at SS, and
every other figure of the flow report is unchanged to 0.1 ps.

Second run: commit ffc0e51 (route-7, S5, T4)
--------------------------------------------

The layouts took 13 minutes and the hand-off 12. The partition's layout is
again byte for byte route-5's, and the top's differs from route-6 only in
the two resized cells and their wires. The hand-off built at both levels,
its manifests name commit ffc0e5119e5e with no local change, and its timing
check agreed in every row (0.000 ps) at both levels. The whole sign-offs
ran at twelve cores.

==============================  ==========================  ==========================
Figure                          S4 (484cd9e, route-6)       S5 (ffc0e51, route-7)
==============================  ==========================  ==========================
Verdict                         SIGNOFF PASS, 27 checks     SIGNOFF PASS, 27 checks
Setup slack at SS               +172.4 ps                   +172.4 ps
Hold slack at FF                +8.4 ps                     +8.4 ps
IR drop                         0.23%                       0.23%
Power, workload at TT           24.2 mW                     24.2 mW
Coverage, lines and branches    100% and 100%               100% and 100%
Mutants, all and control        28/30, 19/20                28/30, 19/20
==============================  ==========================  ==========================

The partition's report excerpt is ``reports/lra_channel-signoff-4.txt``.

The top's whole sign-off T4 had not ended when this record was written.
By then it had passed lock, size, structure, design, equiv, rtl, crossings,
bench, coverage, placement, gatesim, mutants, grid, lvs, electrical (13 of
13, the two slews now in the limit), slack (48 of 48), corners, macros,
power and drc, and left parasitics open on its pending row, with the same
2,048 abutted PHY nets (of 53,094 loaded nets). Its ir, clocks, sdc,
constrained, exceptions, routing, levels, goals and record checks, and the
own checks that follow it in ``make signoff``, had not ended, and T4 wrote
no figures to ``runs/signoff.csv``.

Third run: commit c620a2f (route-8, S6, T5)
-------------------------------------------

A fresh clone of commit c620a2f, ``build/`` empty, ``make signoff THREADS=4
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``, from 08:03 to 11:11 UTC (3 h 8 min):
layouts 11 minutes, hand-off 10, the partition's sign-off 25, the top's 136,
the own checks 6. Both levels' ``final.def`` came out byte for byte equal to
route-7's, so route-8 is route-7 rebuilt. The hand-off's manifests name
commit c620a2f24b00 with no local change.

======================================  ==========================  ===============================
Figure                                  S6 (lra_channel)            T5 (coronado_lra)
======================================  ==========================  ===============================
Verdict                                 SIGNOFF PASS, 27 checks     SIGNOFF OPEN, 28 checks passed,
                                                                    parasitics open on its pending
                                                                    row
Setup slack at SS                       +172.4 ps                   +64.3 ps (func, u_channel3/rx_valid
                                                                    to the receive buffer's write
                                                                    pointer)
Hold slack at FF                        +8.4 ps                     +4.7 ps (shift, pctl_ack[27]);
                                                                    +10.4 ps in func
IR drop                                 0.23%                       1.09% VDD, 1.35% VSS
Power, workload at TT                   24.2 mW                     232.6 mW, partitions and SRAMs
                                                                    included
Coverage, lines and branches            100% and 100%               100% and 100%
Wire length                             453,794 um                  935,068 um
======================================  ==========================  ===============================

The partition's figures equal S5's to the last digit (only the RTL
simulation's seconds differ), so its record in ``runs/signoff.csv`` is
unchanged. The top's record now holds T5's figures in place of T2's, which
were on the RTL before the fixes: setup slack +65.5 to +64.3 ps, hold +4.8
to +4.7 ps, power 231.6 to 232.6 mW, synthesized cells 18,967 to 18,932,
cell area 5,120.0 to 5,309.9 um2 and wire length 931,564 to 935,068 um.

The top's parasitics check still counts the 2,048 PHY nets (of 53,094 loaded
nets) that join a top port to its partition's pin by abutment, with sign-off
1.6d, at SS, TT and FF; it stays on its ``tool:`` row. The own check that
stands in, ``make check-abutted-nets`` on this run's SS parasitics, found
53,098 nets, 51,046 with parasitics and 2,048 without, all 2,048 abutted
with no wire, and none failed.

The top's worst setup path at SS starts at a partition's ``rx_valid``, which
the top times through the partition's Liberty model. That model's late
clock-to-output of ``rx_valid`` is 265 ps larger than the timer's on the
partition's own layout (``make check-models`` below), so this slack is
pessimistic by up to that much. The flat timing of the same layouts, with
the partitions' netlists and parasitics in place of their models, gives
+87.6 ps on lane_clk and +173.2 ps on core_clk at SS.

The own checks that follow in ``make signoff``:

- ``make checks``: divider phase 24 releases, 0 mismatches; no unknown
  control output after reset (3,060 samples from an unknown start and 3,060
  from a random two-state start); both bad cases
  failed as they must.
- ``make checks-targets``: floorplan 18 and 78 items passed; scan shift 68
  of 68 chains with 0 wrong bits; Vt mix 0.2% SLVT flat; clock targets
  (insertion 482 / 533 / 474 ps for lane / core / cfg at SS, skew 69 / 91 /
  3 ps, 11.3 ps within each partition) all passed; flat timing 12 of 12
  groups passed (hold +6.6 ps func, +6.8 ps shift at FF); abutted nets as
  above; ``make check-models`` 318 groups passed and 12 failed, the same 12
  as on route-6: the partition's ``rx_valid`` and ``rx_flit`` late arcs
  (+109 to +265 ps) and the top's ``rst_n`` and ``cfg_rst_n`` setup arcs
  (-265 to -421 ps), at SS, TT and FF (see *Timing-model misses on
  route-5*). Each bad case failed as it must.

``make signoff`` therefore listed two failed steps, ``signoff-coronado_lra``
(its verdict is OPEN, not PASS) and ``checks-targets`` (the model check), and
exited with status 2.

The report excerpts are ``reports/lra_channel-signoff-5.txt`` and
``reports/coronado_lra-signoff-3.txt``.

A probe of the release bars (S7)
--------------------------------

After this run, the partition's whole sign-off ran once more with
``--release`` on the same route-8 build (``signoff run -j 12 --release
signoff/lra_channel.toml`` with its own output folder), the checkout
advanced to commit 20db745, whose changes after c620a2f are documents and
run records only. It ended in SIGNOFF PASS with 28 checks in 32 minutes,
its record check passing 20 of 20 figures against ``runs/signoff.csv``.
This probe is not the release: release 1.0 is a ``make signoff`` with the
release bars on a clean checkout of its commit, and the top's whole
sign-off has not yet run under those bars.
