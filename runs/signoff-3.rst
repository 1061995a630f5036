Whole sign-off of the top, run T2
=================================

T1, the first whole run of the top, was stopped before routing, levels and
record had ended. T2 is the same run again to its end: ``signoff run -j 8
--record signoff/coronado_lra.toml`` at commit 0a57341, on the layouts of
the ``make signoff`` build of 82f941a (RTL of a353a1c, layouts as in
route-4b). The commits between 82f941a and 0a57341 change documents, run
records, the open-item row and an own check, and no input of the layout.
The partition's report from S2 (``signoff-2.rst``) was in the same build,
so the levels check could read it. The run took 2 h 47 min on eight cores.
The excerpt of its report is ``reports/coronado_lra-signoff-2.txt``, and
its figures are the top's rows of ``signoff.csv``.

T2 ended in SIGNOFF OPEN: 28 checks passed, and only ``parasitics`` failed,
which stands in ``signoff/pending``. Routing, levels and record, which T1
had not reached, passed or wrote their figures. The checks that T1 had
ended gave the same item counts and the same figures in T2.

===============================  ============================================
Figure                           T2
===============================  ============================================
Setup slack                      +65.5 ps at SS in ``func`` (``phase_ref``
                                 into its first register)
Hold slack                       +4.8 ps at FF in ``shift``
                                 (``axi_wdata[26]``), +10.0 ps in ``func``
Clock latency, skew              566 ps (scan_clk at SS), 70 ps
Port skew                        22.9 ps (scan_clk), 22.0 ps (core_clk)
Clock-pin slew at TT             32.2 ps (limit 60)
Static IR drop                   1.09% VDD, 1.35% VSS (7.65 and 9.48 mV,
                                 limit 2%)
Power, workload at TT            231.6 mW, 213.6 mW of it in the SRAMs
Routing                          931,564 um of wire, 345,527 vias, 0
                                 router violations
Coverage                         99.7% of lines, 99.4% of branches
Mutants                          30 of 30, control 18 of 20
Cells                            40,491 placed at the top, 240,942 over
                                 all levels
===============================  ============================================

::

  OPEN   parasitics
      fail  SS: 2048 of 49022 loaded nets have no or partial parasitics (unrouted or open?): phy_rx_data[0], ...
  PASS   routing      6 of 6 items passed, 10005 s
  PASS   levels       1 of 1 items passed, 0 s
  N/A    record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN coronado_lra (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record

The 2,048 nets that ``parasitics`` names are the PHY nets, as in T1. Each
is a top port lying on its partition's pin at the die's edge, where the
partition abuts the PHY, so there is no wire and the extraction writes no
net for it. ``make check-abutted-nets`` on this run's SPEF finds those
2,048 nets, all abutted with no wire, and no other net without
parasitics. The item stays open as a limit of the sign-off command.

Not run here: the own checks, which ran on the same layouts after S2 and T1
and all passed (``signoff-2.rst``), and the testbench as it was later
extended (commits up to 002f357). That testbench was run on the final
netlists of this build with ``signoff run --only gatesim`` at both levels,
24 of 24 items passing at each, and its bench, coverage and mutants checks
ran in the clean-checkout landing check at 002f357 (8 of 8 steps passed,
20 minutes):

======================  =====================  =====================
Check at 002f357        lra_channel            coronado_lra
======================  =====================  =====================
Coverage                100% lines, 100%       100% lines, 99.7%
                        branches               branches
Mutants                 28 of 30, control      30 of 30, control
                        20 of 20               19 of 20
======================  =====================  =====================

The survivors are mutants 8 and 13 in the partition and 91 at the top, all
judged equivalent at the ports by reading, not by a proof (README, *Open*).
