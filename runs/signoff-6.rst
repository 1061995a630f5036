Sign-off on the final bench (S10, T7, S11)
==========================================

The route-9 layouts (commit b21cdf4) were signed off again on later commits
whose RTL differs from b21cdf4 only in a header comment: S10 and T7 on
fb94336, and S11 with the top's bench, coverage, mutant and gate-level
checks (T7b) on 94de48b, after a new bench case. No layout was rebuilt and
no ECO was applied. In the same work the specification's release timing
after ``rst_n`` was corrected, the Murphi lane-change model got a check that
it catches each broken protocol rule, and the survivors' proofs were run
again.

Release timing after rst_n
--------------------------

The specification and the integration notes gave ``d2d_ready`` 20 to 23 lane
cycles after ``rst_n`` and a core domain that leaves reset four core cycles
after the divider restart. The core and cfg reset synchronizers start on the
``phase_ref`` mark that ends the restart hold, three lane cycles before the
hold reaches the dividers, so the core synchronizer can take one edge of
the still-running core divider. The documents and the header comment of
``rtl/lra_reset_ctrl.sv`` now give three or four core cycles after the
restart, one or two cfg cycles for the cfg domain, and 18 to 23 lane cycles
to ``d2d_ready``.

The figures were measured in a scratch copy of the bench (not committed) in
which the linkup run's replayed-far-end sweep releases the resets at every
lane phase of the ``phase_ref`` period, four times each, and counts the
lane_clk edges from the release to ``d2d_ready`` on all channels (Poppy,
seed 1):

=================================  =====  =====  =====  =====
Release, lane phase after a mark   0      1      2      3
=================================  =====  =====  =====  =====
lane edges to ``d2d_ready``        18     23     22     19
=================================  =====  =====  =====  =====

Each phase gave the same figure all four times. That scratch run ended with
five errors of the sweep's own bookkeeping, which assumes its original
release phases; they do not concern the count. The committed bench's sweep
releases at one phase only (23).

Sign-off
--------

A first partition run (S10a) was started in a build folder that still held
a layout of the release RTL, built before route-9, and was stopped when its
gate-level runs failed linkup and errors and its RTL check found 445
registers unlike the RTL, which is what that layout must show. A
``--only parasitics`` run of the top on that layout (P1) gave the same 2,048
abutted PHY nets (of 53,094) as before. Both runs are kept in the run table
and their figures are used nowhere else.

S10 then ran ``make signoff-lra_channel signoff-coronado_lra
SIGNOFF_JOBS=10`` on a clone of fb94336 with the route-9 build::

  SIGNOFF PASS lra_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF OPEN coronado_lra (not signed off): 29 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults
  OPEN  parasitics   0 of 3 items passed, 2532 s
        fail SS: 2048 of 49906 loaded nets have no or partial parasitics (unrouted or open?): phy_rx_data[0], ...

The partition took 18 minutes and the top (T7) 98. Both records compared
(20 of 20 and 21 of 21), and every figure equals S8's and T6's: partition
setup +161.9 ps at SS, hold +8.7 ps at FF, IR 0.19% VDD and 0.20% VSS,
24.1 mW; top setup +132.0 ps at SS, hold +11.2 ps shift and +11.9 ps func
at FF, IR 1.09% VDD and 1.16% VSS, 231.4 mW. T7 is the top's first whole run on the bench of
872d53a, with coverage of 100% of lines and branches and mutants 30 of 30
and 19 of 20. The parasitics row is the ``tool:`` row of the abutted PHY
nets, tried again with signoff 1.6d. ``make check-abutted-nets`` on T7's
parasitics: 49,910 nets, 2,048 without parasitics, all 2,048 abutted with no
wire, 0 failed (and its bad case failed both bad nets, as it must).

The linkup run then gained a case (below), so S11 ran the partition's whole
sign-off on 94de48b, and T7b the top's bench, coverage, mutant and
gate-level checks (``signoff run --only bench,coverage,mutants,gatesim``)::

  SIGNOFF PASS lra_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PARTIAL coronado_lra (not signed off): 4 passed; not run: lock, design, ...

S11 took 31 minutes at 8 cores beside T7b, with its record 20 of 20,
coverage 100% and the same survivors (8, 13 and 94). T7b: bench 12 of 12
runs, coverage 100% of 909 lines and 331 branches (one branch excluded with
its reason), mutants 30 of 30 and 19 of 20 (survivor 91), gate-level runs
24 of 24. Excerpts: ``reports/lra_channel-signoff-10.txt``,
``reports/coronado_lra-signoff-7.txt``, ``reports/lra_channel-signoff-11.txt``
and ``reports/coronado_lra-signoff-7b.txt``.

Bench and proofs
----------------

The linkup run's new case drops a partial flit with data words at a
training marker seen only outside the receive mask: a two-lane set with
both in-mask copies broken two or four words into a flit (four words on
seed 1, two data words and the two copies). A scratch copy of the RTL that
counts one word fewer there fails the run. Broken copies read as data, so
by reading the RTL a marker broken after six words of a two-lane flit would
complete it with wrong words. The specification's limit now says that a
marker whose every copy on the receive lanes is corrupted reads as data.

Proofs of the survivors, outside CI:

- Partition 13 is also proved with no assumption (207 s), since a drain with
  one majority lane needs a one-lane receive mask, which cannot drain. ``make
  prove-survivors-bad``, which expected that run to fail, therefore fails
  and stays in as a listed miss. ``make prove-drain-shift-bad`` gives the
  proof a copy whose drain shift is always 0 and finds 32 of 11,542 matches
  unproven (152 s), as it must. A first bad copy, lane 7's shift forced to
  0, was proved too, since the majority lanes' shifts are ORed.
- Partition 8 (divider hold) ran again on the mended RTL: no answer in
  2,700 s, as before, nor in a second run with ``PROOF_WALL=8400`` (PDR at
  frame 8 when the time limit stopped it).

Murphi
------

``make model-bad`` runs the lane-change model with each of its nine protocol
rules switched off, in a configuration chosen for the case that the rule
closes, and passes only when each run breaks the property named for it.
All eight runs break theirs (0 to 57 s on two threads); the old-lane
markers and the watch outside the mask cover for each other and fail only
as a pair. A run whose expected property was set to another one on the
command line failed the target. ``make model`` passes its six runs (46 to
196 s).

Landing checks
--------------

CI-20 on fb94336: 16 of 16 steps in 15 minutes. CI-21 on 6b73771, with the
new bench case: 16 of 16 steps in 16 minutes.

Not checked
-----------

The own layout checks other than the abutted nets (clock targets, flat
timing, scan shift, floorplan, Vt mix, timing models) were not run again, since the layouts
are route-9's and their results stand in the run record *RTL mends after
release 1.0*. The bench runs outside sign-off were run in Poppy (all twelve
on the new case's commit); in Verilator they ran inside S11 and T7b. ``make
sim-random`` (the phase run from random register contents, eight seeds in
each simulator) passed 16 of 16 on 7b33197. No
dynamic IR drop was run.
