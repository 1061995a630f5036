Register-map test and sign-off on rebuilt layouts (S12, T8)
===========================================================

A register decode that ignored address bit 11 for reads
(``read_global = araddr_q[10:5] == 7'h00`` in ``rtl/lra_axi_regs.sv``)
passed every bench run, because no access reached an address such as 0x804,
which differs from ``SCRATCH`` only in that bit. The axi run now reads and
writes, for each of address bits 5 to 11, an address one bit away from a
mapped register that lies outside the map, and checks the registers that an
aliased write could change. No RTL changed. The layouts were built again
from the committed scripts on a new machine and signed off with the new
bench (S12, T8).

Bench change
------------

The register map has a global block at 0x000 to 0x01F and a channel block
of 0x20 bytes for each channel at 0x100. The axi run's addresses outside the
map reached only bits 5 and 10 of the global decode and bit 7 of the channel
decode with a one-bit change. It now also uses:

- ``SCRATCH`` (0x004) with bit 5, 6, 7, 9, 10 or 11 flipped: 0x024, 0x044,
  0x084, 0x204, 0x404 and 0x804. Bit 8 leads into channel 0, and the
  existing 0x118 and 0x11C (``SEQ_TIMEOUT`` and ``SEQ_SETTLE`` with bit 8
  flipped) cover it. ``SCRATCH`` holds 0x600D_CAFE there, so an aliased
  read returns data other than 0.
- Channel 3's ``LANE_ENABLE`` (0x160) with bit 7, 8, 9, 10 or 11 flipped:
  0x1E0, 0x060, 0x360, 0x560 and 0x960. Bits 5 and 6 select the channel,
  and all four channels are mapped, so they have no address outside the map.

Every address outside the map is written with all ones and then with
0x5A5A_5A5A, a value that no read-write register holds at that point, and
each write must answer SLVERR. After the loop the run reads back
``SCRATCH``, ``SEQ_TIMEOUT``, ``SEQ_SETTLE`` and every channel's
``LANE_ENABLE``, so a write that is answered with SLVERR but still reaches
a register fails too.

Faults tried
------------

Each fault was applied to a scratch copy of the RTL and run with ``make
sim-axi`` (Poppy, seed 1, about 1 s each). None is committed. "Bit b" means
that the decode ignores address bit b.

==============================================  ==============  ===================================================
Fault                                           Earlier bench   Current bench, first error
==============================================  ==============  ===================================================
``read_global``, bit 11 (the fault above)       passed          read of 804: OKAY, 0x600D_CAFE
``read_global``, bits 6, 7, 9                   passed          reads of 044, 084, 204: OKAY, 0x600D_CAFE
``read_global``, bits 5, 10                     failed          reads of 020, 400: OKAY, the ID value
``read_global``, bit 8                          failed          read of 118: SLVERR with data 0x1000
``read_in_channels``, bits 9, 10, 11            passed          reads of 360, 560, 960: OKAY, 0xFF
``read_in_channels``, bits 7, 8                 failed          read of 180; ``ID`` at reset
``write_global``, bits 6, 7, 9, 11              passed          writes to 044, 084, 204, 804: OKAY
``write_global``, bits 5, 10                    failed          writes to 020, 400: OKAY
``write_global``, bit 8                         failed late     ``SEQ_TIMEOUT`` reads 0x005A_5A5A after the loop
``write_in_channels``, bits 9, 10, 11           passed          writes to 360, 560, 960: OKAY
``write_in_channels``, bits 7, 8                failed          write to 180; a write to 018 answered SLVERR
==============================================  ==============  ===================================================

Fourteen of the 24 faults passed the earlier bench, and the current bench
fails all 24. On the earlier bench ``write_global`` with bit 8 ignored
failed only through a sequencer time-out much later in the run. Four
further copies let one register's write strobe alone ignore a bit, so that
the response stays SLVERR but the register is written (``SCRATCH`` bit 11,
``SEQ_SETTLE`` bit 5, ``SEQ_TIMEOUT`` bit 8, ``LANE_ENABLE`` bit 11), and
each fails at its read-back after the loop. These strobe faults were not
run on the earlier bench. The fault of the first row was run once more on
a copy of 3a8d907 (fails at the read of 804) and of the earlier bench on
82388cb (passes). ``make sim`` passes 12 of 12 runs in Poppy.

Sign-off
--------

The build folder of the earlier machine was gone, so ``make layout
THREADS=4`` (8 minutes) and ``make handoff`` (5 minutes) rebuilt both
levels from commit 82388cb, whose RTL, constraints and flow equal
3a8d907's. The final summaries equal route-9's: partition lane_clk setup
+167.8 ps and core_clk +200.0 ps at SS, 9,748.7 um2 of cells; top lane_clk
+135.9 ps, core_clk +230.2 ps and cfg_clk +356.4 ps, 41,375 cells. S12 and
T8 then ran ``make signoff-lra_channel signoff-coronado_lra
SIGNOFF_JOBS=12`` on a clone of 3a8d907 with that build::

  SIGNOFF PASS lra_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF OPEN coronado_lra (not signed off): 29 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults

The partition took 23 minutes, with its record 20 of 20. Apart from the RTL
simulation's seconds every figure of its report equals S11's: setup
+161.9 ps at SS, hold +8.7 ps at FF, IR 0.19% VDD and 0.20% VSS, 24.1 mW, coverage
100% of lines and branches, mutants 28 of 30 and 19 of 20 with survivors 8,
13 and 94, gate-level runs 24 of 24.
The top took 109 minutes, with its record 21 of 21. Apart from the RTL
simulation's seconds every figure of its report equals T7's: setup
+132.0 ps at SS, hold +11.2 ps shift and +11.9 ps func at FF, IR 1.09% VDD
and 1.16% VSS, 231.4 mW, bench 12 of 12 runs, coverage 100% of lines and
branches (the one excluded branch with its reason), mutants 30 of 30 and
19 of 20 with survivor 91, gate-level runs 24 of 24. The one open check is
the parasitics ``tool:`` row, tried again with signoff 1.6d: 2,048 of
49,906 loaded nets at SS, TT and FF, the PHY nets that join a top port to
its partition by abutment. ``make check-abutted-nets`` on T8's parasitics:
49,910 nets, 2,048 without parasitics, all 2,048 abutted with no wire, 0
failed, and its bad case failed both bad nets.

The landing check CI-22 on 3a8d907 passed 16 of 16 steps in 27 minutes at
4 sign-off cores per level beside T8.

Excerpts: ``reports/lra_channel-signoff-12.txt`` and
``reports/coronado_lra-signoff-8.txt``.

Not checked
-----------

The bench faults ran in Poppy with seed 1 only. The own layout checks other
than the abutted nets (clock targets, flat timing, scan shift, floorplan, Vt
mix, timing models) were not run on the rebuilt layouts. Their results on
route-9 stand in the run record *RTL mends after release 1.0*, and the
rebuilt layouts give the same summaries. ``make sim-random`` was not run on
the new bench. No dynamic IR drop was run.
