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
