Partition sign-off on the fixed RTL, run S3
===========================================

The partition's route-5 layout (RTL with the review fixes, commit 3e67f95,
frozen outline) was signed off whole with ``--record`` at commit e92f422,
in both modes at every corner, eight cores, 42 minutes. It ended in SIGNOFF
PASS with 27 checks passed; frozen, macros, antenna, rebuilt, levels and
faults have nothing to judge, and record wrote its figures. The bench,
coverage, mutant and gate-level checks ran the testbench of that commit,
with the protocol and reset cases of the review. This is not yet the
release run, which rebuilds both levels in one ``make signoff`` on a clean
checkout. The report excerpt is ``reports/lra_channel-signoff-3.txt``.

===============================  ===================  ===================
Figure                           S2 (RTL of a353a1c)  S3 (fixed RTL)
===============================  ===================  ===================
Setup slack at SS                +170.2 ps            +172.4 ps
Hold slack at FF                 +9.0 ps              +8.4 ps
IR drop VDD / VSS                0.23% / 0.22%        0.23% / 0.23%
Power, workload at TT            24.1 mW              24.2 mW
Synthesized cells                55,685               55,840
Cell area                        9,645 um2            9,646 um2
Die area                         15,834 um2           15,834 um2 (goal met)
Coverage, lines and branches     99.5% and 99.5%      100% and 100%
Mutants, all and control         27/30, 19/20         28/30, 19/20
Gate-level runs                  24 of 24             24 of 24
===============================  ===================  ===================

The worst hold path is inside a deskew ring's scan stitch
(``g_lane[2].u_deskew.words[1][12]`` to ``words[3][49]`` at FF, +8.4 ps),
and the worst setup path is a PHY input into the lane 6 gearbox. The two
mutants that survive (8 and 93) are the subject of the proofs in the
README.

::

  PASS   slack
      pass  setup/func/SS: 0.17237 ns (at least 0), phy_rx_data[210] to g_lane[6].u_rx_gearbox.phy_word[18]$_DFF_P_/D
      pass  hold/func/FF: 0.008393 ns (at least 0), g_lane[2].u_deskew.words[1][12]$_DFFE_PP_/QN to g_lane[2].u_deskew.words[3][49]$_DFFE_PP_/SI
  PASS   ir
      pass  drop/VDD: 0.22786 % (at most 1), 1.59 mV at clkbuf_leaf_34_lane_clk (81.27, 3.51)
      pass  drop/VSS: 0.22529 % (at most 1), 1.58 mV at clkbuf_5_5__f_lane_clk (64.53, 9.18)
  SIGNOFF PASS lra_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
