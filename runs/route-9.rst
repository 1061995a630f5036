RTL mends after release 1.0 (route-9, S8, T6)
==============================================

Six defects of the release 1.0 RTL were found at the block's ports on legal
input. They were mended in one change of the RTL, each with a bench case
that fails on the release RTL, and both levels were laid out again from
scratch (route-9) and signed off (S8 for the partition, T6 for the top).
No ECO or metal patch was needed: the flow builds each layout from the
committed scripts, and the tree holds no ECO script.

The defects and their mends
---------------------------

- Power-up or a scan exit into ``rst_n``: the hold pipeline could start high
  and hold every divider through the reset, so the partitions' core domain
  was never reset and the PHY outputs sent non-idle words. The dividers now
  run while ``rst_n`` is low and are held only from its release to the next
  ``phase_ref`` mark, the core and cfg reset synchronizers are released on
  that mark, and the phase outputs stay low until the restart hold has
  reached the dividers (46b21ab, 9431ce8).
- A request moved during training to lanes disjoint from the mask hung the
  link, and in loopback sent an empty mask. Every marker now also goes on the
  transmit mask's lanes, a training marker never carries an empty target, and
  an aligned receiver searches again on a training marker outside its
  receive mask (0323454).
- ``cfg_rst_n`` cut ``pctl_req`` between cfg edges, so the hold and the
  controller could disagree. ``cfg_rst_n`` now clears the request register on
  a cfg edge and the hold samples that register, while ``rst_n`` still gates
  the port (220269c, b21cdf4).
- After ``rst_n`` in a handshake, the next request overlapped it. A handshake
  record that ``rst_n`` keeps makes the request step wait, for at most
  ``SEQ_TIMEOUT`` after the reset (bf223eb).
- ``SEQ_STATUS`` showed busy low one cfg cycle before the error flag. The
  flags are now set on the edge on which busy falls (7d9183d).
- ``DROPPED_WORDS`` counted the broken copies of a change marker. A marker
  cycle now counts only the partial flit's words (05a48da).

The bench cases, on the final bench (commit df40d52) with the release RTL
put back (``git checkout e4b0099 -- rtl/``, Poppy, seed 1):

- phase run, scan exit into ``rst_n``: "after rst_n with the end of scan
  shift in lane phase 0: channel 0 TX lane 0 sends 1d0f078e5059179f in
  training, expected idle words and training markers of mask FF" (5
  errors). The power-up case fails only from a random start, which ``make
  sim-random`` gives (Poppy and Verilator, eight seeds each); on the release
  RTL it failed every Poppy seed and two of eight Verilator seeds.
- linkup run: "channels 0 and 1: LINK_STATUS 0007936c and 00079393 640 core
  cycles after channel 0 moved its request from 93 to 6c ..." three times,
  the far end's form once (``0007eb14`` and ``0007ebeb``), and "an empty
  transmit mask" in the loopback form (5 errors).
- resets run: "pctl_req changed to 00000000 between cfg_clk edges" for each
  of nine ``cfg_rst_n`` offsets, and "rst_n in the handshake of wavelength
  18: a second pctl_req rose before that handshake was complete" (11 errors).
- errors run: "DROPPED_WORDS rose by 3 on a drain marker taken by majority
  with three of eight copies broken", and "busy low without the time-out bit"
  (or refused bit) for a drain-step time-out, a request-step time-out and a
  refused second lane (4 errors).

Every run passes on the mended RTL, in Poppy and in Verilator, and ``make
sim-random`` passes all 16 runs.

The lane that ``rst_n`` readmits is not held out while the controller
completes the handshake that the reset cut. The block cannot tell such a
handshake from a random power-up value of its registers, and a hold that
survived ``rst_n`` would keep lanes out of the first training after
power-up, which must use all eight. The specification and the integration
notes say so, and the bench's retune watch in that case stops at the reset.

The layouts
-----------

A trial layout of commit 5f97a96 and a first sign-off on it stopped after
the partition's gate-level simulation failed 22 of its 24 runs: from random
and all-ones starts, the request register reached ``pctl_req`` before the
first cfg edge of the reset, and the bench's photonics model saw several
requests at once. The block reset gates the port again since b21cdf4. The
same trial showed the lane_clk skew across the block at 114.0 ps at SS (one
SRAM's branch 74 ps ahead of its partition at SS while within its window at
FF); on route-9 it is 82.9 ps.

Route-9 is the clean ``make signoff THREADS=4`` build of b21cdf4, 8 minutes
for both levels. An independent build of the same commit gave the same final
DEFs.

=====================  ==================  ==================  ==================  ==================
Figure (flow, SS/FF)   partition route-8   partition route-9   top route-8         top route-9
=====================  ==================  ==================  ==================  ==================
setup lane_clk         +168.4 ps           +167.8 ps           +96.7 ps            +135.9 ps
setup core_clk         +204.2 ps           +200.0 ps           +69.7 ps            +230.2 ps
setup cfg_clk                                                  +323.7 ps           +356.4 ps
hold (worst clock)     +7.3 ps             +8.9 ps             +10.9 ps            +12.5 ps
cells                  66,675              66,988              44,563              41,375
cell area              9,699.9 um2         9,748.7 um2         5,787.3 um2         5,642.7 um2
=====================  ==================  ==================  ==================  ==================

Hand-off
--------

The same clean run built the hand-off of both levels from route-9, with
manifests that name commit b21cdf4cbf5f. ``make check-handoff-timing`` found
a difference of 0.000 ps in all 36 rows at both levels.

Sign-off
--------

S8, the partition's whole run with ``--record`` inside the clean ``make
signoff`` of b21cdf4, took 26 minutes at 12 cores::

  SIGNOFF PASS lra_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run inside that ``make signoff`` failed gatesim in one run, the
phase run on the routed netlist from every start::

  FAIL  gatesim      23 of 24 items passed, 341 s
        fail final/test=phase: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors in +test=phase, after: 2692.00 ns ERROR: photonics: more than one pctl_req high (fffeffff)

The routed top has its scan chains, and the new case that ends a shift into
``rst_n`` shifts them with traffic running, so ``pctl_req`` showed chain data
while ``scan_en`` was high, and the bench's photonics model judged it. The
model now pauses while ``scan_en`` is high, and the integration notes tell
the photonics controller and the D2D adapter to ignore the block through a
shift. The run was stopped, and T6 ran ``signoff run -j 12 --record`` on the
top at commit df40d52, whose RTL, constraints, flow and sign-off
configuration equal b21cdf4's, on the same layouts, in 95 minutes::

  SIGNOFF OPEN coronado_lra (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  parasitics   0 of 3 items passed, 2559 s
        fail SS: 2048 of 49906 loaded nets have no or partial parasitics (unrouted or open?): phy_rx_data[0], ...

The parasitics row is the ``tool:`` row of the 2,048 abutted PHY nets, tried
again with signoff 1.6d and still open. ``make check-abutted-nets`` on T6's
parasitics found 2,048 of 2,048 abutted with no wire and 0 failed.

=========================  ==========================  ==========================
Figure                     before (S6, T5, route-8)    now (S8, T6, route-9)
=========================  ==========================  ==========================
partition setup at SS      +172.4 ps                   +161.9 ps
partition hold at FF       +8.4 ps                     +8.7 ps
partition IR, VDD / VSS    0.23% / 0.23%               0.19% / 0.20%
partition power            24.2 mW                     24.1 mW
top setup at SS            +64.3 ps (model arc)        +132.0 ps (PHY input)
top hold at FF             +4.7 ps shift               +11.2 ps shift
top IR, VDD / VSS          1.09% / 1.35%               1.09% / 1.16%
top power                  232.6 mW                    231.4 mW
top synthesized cells      18,932                      19,267
=========================  ==========================  ==========================

Both runs wrote their figures to ``runs/signoff.csv``. Excerpts are in
``reports/lra_channel-signoff-8.txt`` and ``reports/coronado_lra-signoff-6.txt``.
T6's coverage (99.8% of lines) predates the bench case that reaches the new
dropped-word branch; the landing check CI-18 on 3347c69 gives 100% at both
levels.

Own checks
----------

The own layout checks ran on a second build of b21cdf4 whose final DEFs
equal route-9's: clock targets 32 of 32 (lane_clk skew across the block
82.9 ps at SS), flat timing 12 of 12 (+128.9 ps lane_clk and +192.3 ps
core_clk setup at SS, hold +3.3 ps func and +3.2 ps shift at FF), scan shift
68 of 68, floorplan 18 and 78 passed, Vt mix 3 of 3. The four-state checks
gave 24 releases with 0 mismatches and no unknown control output, from X and
from a random start. ``make check-models`` passed 314 groups and failed 16:
the partition's late arcs of ten ``rx_flit`` bits and ``tx_mask[6]`` (up to
+261.9 ps at SS), the top's ``axi_wready`` (+249.0 ps), all pessimistic and
each driven from another output's net, the top's ``rst_n`` and ``cfg_rst_n``
setup arcs, which count the synchronizers' clock latency, and, new, the top's
``d2d_rx_credit[2]`` setup at SS, 5.0 ps on the safe side. On route-8 the
partition's ``rx_valid`` arc missed instead of ``tx_mask[6]``.

Proofs of the surviving mutants on the mended RTL, outside CI: drain shift
proved in 110 s, deskew offset reset in 792 s (666 s on the release RTL),
gearbox word idle in 1 s. The divider-hold proof was not rerun. The Murphi
lane-change model follows the new training rules and its six runs pass, but a
copy with one rule switched off was not shown to fail.

Final bench
-----------

The bench gained cases after df40d52 (three survivors of the top's mutant
draw, and a training marker seen only outside the receive mask) but no RTL
change. On commit 872d53a, with the same layouts, the partition's whole run
S9 (17 minutes at 12 cores, without ``--record``) ended::

  SIGNOFF PASS lra_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with its record 20 of 20 within the limits of ``runs/signoff.csv`` and
coverage at 100% of lines and branches. The top's gate-level runs on that
bench (``signoff run --only gatesim``) passed 24 of 24.

Not checked
-----------

The top's whole sign-off was not run again on the final bench; its bench,
coverage and mutant checks ran in CI-18 and its gate-level runs as above. The divider-hold proof, the Murphi model with a
rule taken out, and a dynamic IR drop were not run.
