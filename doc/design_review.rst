Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below gives the
failing case, its severity, the fix now in the specification and the bench
run or layout run that must show it. A finding stays open until that run
passes; the status column says where each one stands. The bench runs named
here are the twelve runs of the top-level testbench, which pass on the RTL
and bench of commit 9e96e1e.

A second round read the plan again and found six more cases (S1 to S6). All
six held for the plan as first written and are fixed in the specification.
The testbench's skew sweep later found S7, which stays a limit.

After the first full pass, a reading of the landed RTL, testbench and
documents raised nine points (L1 to L9), and a reading of the protocol
features added after the plan (training, the drain answer, scrambling,
``d2d_ready``, ``phase_ref``, the sequence wrap) raised five cases (P1 to P5).
Each protocol case was first written as a bench case and run on the RTL as it
stood. P1, P2, P3 and P5 failed there and were fixed in the RTL; P4 passed
and the design was left alone. The RTL changes have their reasons in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 30 20 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A cycle with no TX flit still carries eight lane words, which the far
       receiver rebuilds as a false flit; with 7 lanes a partial cycle
       shifts every later word.
     - high
     - Idle word. Each cycle stripes from the lowest active lane and fills the
       rest with idle; the receiver drops idle words.
     - bench ``stalls`` (gaps at 8 and 7 lanes), Murphi message model
     - closed: the run passes at commit 9e96e1e
   * - R2
     - The RX gearbox pairs words at a fixed phase, so a lane delayed by an
       odd number of lane cycles never shows a whole marker.
     - high
     - One-word slip per lane, set from the marker found in either pairing at
       link-up and at each join.
     - bench ``skew`` (delays 0 to 7, odd and even, readmission with a new
       parity)
     - open; the four-entry ring covers a spread of 7 lane cycles only when
       the earliest lane needs the slip (an even delay in the bench),
       otherwise 6
   * - R3
     - Deskew offsets only rise, so latency creeps past the limit after
       repeated changes, and a join past offset 3 is taken silently.
     - high
     - Three idle cycles after a drain marker, used to re-base the deskew; a
       join outside the window is a receive error and the link retrains.
     - bench ``skew`` (repeated drain and readmit, a join at four cycles of
       skew)
     - closed: the run passes at commit 9e96e1e
   * - R4
     - One corrupted marker desynchronizes the lanes for good; a drain of the
       last lane matches the empty set at once.
     - high
     - Majority rule; the marker cycle is always dropped; failures set the
       receive error and the link retrains; the sequencer never drains the
       last lane.
     - bench ``errors``
     - closed: the run passes at commit 9e96e1e
   * - R5
     - With the buffer full and a credit held, the new flit overwrote the
       oldest before it was read.
     - high
     - Read on the mid-cycle lane edge, write on the edge that ends the
       cycle; occupancy counted after the read.
     - bench ``stalls`` (256 entries filled and drained, overflow count)
     - closed: the run passes at commit 9e96e1e
   * - R6
     - Grant outputs behind stopped divided clocks stay high through a reset.
     - high
     - Grant outputs gated by the domain's asynchronously asserted reset;
       ``div_hold`` only after two clock edges in reset; minimum reset
       lengths.
     - bench ``resets``; four-state check that no control output is unknown
       after reset
     - closed: the run passes at commit 9e96e1e
   * - R7
     - The kit's SRAM model ORs each write into the old word.
     - high
     - Own plain-write model, named as the macro's model and used in every
       simulation.
     - bench ``workload`` and ``stalls`` (more than 256 flits per channel) on
       RTL and netlists
     - closed: the run passes at commit 9e96e1e
   * - R8
     - Ports on core_clk and cfg_clk carry no phase, so an outside divider
       one lane period off captures early.
     - high
     - ``core_phase`` and ``cfg_phase`` outputs; ``div_hold`` is each
       partition's phase input.
     - bench ``phase``; port budgets in the constraints
     - closed: the run passes at commit 9e96e1e
   * - R9
     - Mask and word count written back a cycle late, so with 7 lanes words
       repeat or drop.
     - high
     - Mask and word count computed from their own value in one cycle; only
       the crossbar data is pipelined.
     - bench ``lanes7``; Murphi pipeline model of the collect unit
     - closed: the run passes at commit 9e96e1e
   * - R10
     - The RX latency table left out the deskew spread and the gearbox half
       cycle.
     - medium
     - Marker detection merged with the deskew write; SRAM read straight into
       the D2D output register; worst case 8.5 cycles.
     - bench ``skew`` and ``workload`` (``rx_latency_cycles`` at most 10)
     - closed: the run passes at commit 9e96e1e
   * - R11
     - With 6 or 7 lanes the block carries only 0.75 or 0.875 flit a cycle.
     - medium
     - ``LAMBDAS`` is 8; the planned size is corrected instead.
     - first synthesis cell count; bench ``workload`` (``flits_per_cycle``)
     - closed: 55,554 cells at the first synthesis; ``flits_per_cycle`` 1.0
   * - R12
     - The TX hop from the top into a partition has about 5 ps of hold at
       the fast corner, and an early SRAM tree puts the TX senders short.
     - medium
     - Hold delay at the partition's TX and PHY inputs; TX senders clocked
       no earlier than the partition's core registers; SRAM clocks about
       30 ps early; offsets within the 100 ps crossing limit.
     - flat timing at the fast corner after the clock tree; crossing-skew
       script
     - closed on route-4b: flat hold +2.4 ps at FF, the TX hop +65 ps,
       core_clk skew across the block 69 ps, crossings within 85 ps
   * - R13
     - 9,500 flops on eight chains gives chains of 1,184 flops.
     - low
     - Chain count follows the flop count (about ten per level).
     - scan target check in CI; scan shift simulation
     - closed: 12 chains of at most 962 flops per partition, 8 at the top; scan shift check passes
   * - S1
     - A retune of one end's wavelength also cuts the far end's transmit
       direction, which was never drained, and a loopback bench hides it.
     - high
     - Each end keeps a target mask: a change taken by the receiver that
       removes a lane removes it from the local transmitter too, so the far
       end answers with its own marker. ``pctl_req`` rises only when the lane
       is out of both masks.
     - bench ``retune`` cross-linked, photonics model cutting both
       directions; Murphi message model with two ends
     - closed: the run passes at commit 9e96e1e
   * - S2
     - A data word equal to the idle code is dropped and every later flit
       shifts; a fixed payload fails every time.
     - high
     - Per-lane scrambling; a scrambled word that would read as a code is
       replaced by a skip word and sent in the next cycle.
     - bench ``payload`` (codes and crafted collisions)
     - closed: the run passes at commit 9e96e1e
   * - S3
     - An end that leaves reset after the far end's only link-up marker
       waits for ever, and an error never recovers.
     - high
     - Training markers repeat with an ``aligned`` flag; data starts only after
       four confirmed markers; a receiver that loses alignment sends the
       far end back into training.
     - bench ``linkup``; Murphi message model
     - closed: the run passes at commit 9e96e1e
   * - S4
     - Gating the credit output in reset does not stop the adapter spending
       the credits it holds, and the counts disagree after reset.
     - high
     - ``d2d_ready`` per channel; while it is low the adapter sends nothing and
       clears its credits; both counts restart from the specification's
       values when it rises.
     - bench ``resets``
     - closed: the run passes at commit 9e96e1e
   * - S5
     - The two blocks on a chiplet can start their dividers a lane period
       apart, so a shared AXI master or photonics controller misses by about
       780 ps.
     - high
     - ``phase_ref`` input from one chiplet source; dividers released only at
       its mark; ``phase_error`` for a pulse out of step.
     - bench ``phase``; divider-phase simulation
     - closed: the run passes at commit 9e96e1e
   * - S6
     - The 256th change wraps to sequence 0 and looks like link-up.
     - medium
     - Sequence 0 is reserved for training markers; changes run 1 to 255
       and wrap to 1.
     - bench ``wrap``
     - closed: the run passes at commit 9e96e1e
   * - S7
     - A lane delay that jumps by an odd number of lane cycles under an
       aligned receiver pairs the halves the other way, and the next marker
       is delivered as data.
     - medium
     - None in the RTL, since flits carry no check word. The specification
       lists it as a limit, and a PHY relock is bracketed by a retrain.
     - bench ``skew`` (its realign sweep retrains around each jump)
     - open: a limit of the design; two bad flits per channel were seen when
       the bench moved a lane without a retrain
   * - L1
     - The interface did not give the delay from a ``CONTROL`` retrain write
       to the first training marker, and the bench held only retrains during
       training to a delay it had measured once.
     - low
     - The interface gives 5 core cycles from the write's handshake edge,
       running or training. Every retrain in every run is held to it.
     - bench ``linkup`` (retrains from running and from training at even and
       odd offsets), and every other run with a retrain
     - closed: 5 core cycles on every retrain
   * - L2
     - After a lane-mask change in training the specification let the far
       receiver align on either the changed marker or the next one.
     - low
     - The specification and the reference model say the next marker, one
       interval later, since the receiver reads the changed marker only
       after every lane has written it and can search only once it has
       lost alignment.
     - bench ``linkup`` (alignment timed by back-to-back status reads, one
       interval), reference model self-test
     - closed
   * - L3
     - A transmitter that kept its confirmed count across a mask change in
       training would not be caught, because the far end's unaligned markers
       also held data back.
     - medium
     - A case puts the new mask on the marker that would have been the last
       confirmed one, where only the restarted count keeps data out.
     - bench ``linkup``; ``make check-confirm-restart`` (fails on a copy
       without the restart, passes on the design; a comment-only patch is
       not caught)
     - closed
   * - L4
     - The bench's ``realign`` expected a new search after every change of
       lane delays.
     - low
     - ``realign`` takes a common shift of every lane without a search; the
       skew run shifts every lane by two lane cycles and back.
     - bench ``skew``
     - closed
   * - L5
     - The specification listed a reset between the two halves of a lane
       word as able to deliver one mixed word.
     - medium
     - By reading, the word left only at the TX pins, where a far end that is
       not in reset takes it as data. The TX gearbox now samples the lane
       reset once a word, so a word leaves whole or as idle.
     - bench ``resets`` (``rst_n`` asserted and released in each lane phase
       with traffic, and ``cfg_rst_n`` in each phase; no cut word at the pins,
       no flit, count or flag affected)
     - closed
   * - L6
     - The saturation of the 32-bit drop counters was the one branch that
       coverage missed at the top.
     - low
     - Excluded in the top's sign-off configuration with its reason: it needs
       at least 1.4e8 cfg cycles of drops, and the bench cannot preset a
       count.
     - coverage (the exclusion must match)
     - closed
   * - L7
     - Three mutants survived, judged equivalent only by reading.
     - medium
     - Own proofs of each mutated module against the original under the
       conditions that the reading states (``make prove-survivors``).
     - see the README for each proof's result
     - see the README
   * - L8
     - A stale port draft gave 50 scan chains where the layouts have 56.
     - low
     - What was still true is in the interface; the draft is removed.
     - document
     - closed
   * - L9
     - Hold margins are thin where the outside enters, and the record did
       not say what sets them.
     - medium
     - The flat timing writes the five worst hold paths of each outside
       interface at FF in both modes, tabulated with launch clock, outside
       delay, delay cells and capture clock.
     - flat timing of the final layouts; run record
     - closed when the release layouts are recorded
   * - P1
     - A swap that removes the only lane at offset 0 leaves every lane at
       offset 1; a later announce-only change re-based by one cycle while the
       transmitter sent no tail, so a cycle of data was skipped and every later
       flit was corrupted without an error.
     - high
     - Only a pure drain re-bases, as only a drain sends the idle tail.
     - bench ``linkup`` (B at ``FD``, A at ``7F``, lane 0 one core cycle late
       at B; A writes ``FE`` and then ``FC``): failed with seven corrupt
       flits, passes with the fix
     - closed
   * - P2
     - ``cfg_rst_n`` in the first cfg cycle of a ``pctl_req`` cut the request
       before the controller saw it, but the hold captured it and waited for
       an acknowledge that never came; the lane stayed out and every later
       drain timed out until ``rst_n``.
     - high
     - The hold samples the request after its reset gate, which is what the
       controller samples, so only a request that the controller saw is held.
     - bench ``resets`` (``cfg_rst_n`` at lane cycles 0 to 7 and 16 of a
       request, then retunes of the same and another lane): failed at 0 to 3,
       passes with the fix
     - closed
   * - P3
     - A training transmitter put its target in the marker mask, so a drain
       by the far end during this end's training changed the marker's mask,
       the far end's aligned receiver searched again and its transmitter
       retrained: 100 idle cycles for one change against the budget of 4.
     - medium
     - A running transmitter holds a lane-set change while the far
       transmitter trains (a training marker taken in the last
       ``TRAIN_INTERVAL`` cycles).
     - bench ``linkup`` (B retrains, A drains lane 3 during B's training):
       failed with 100 idle cycles, passes with 4 and no retrain;
       ``make check-far-training-hold`` (a copy without the hold fails with
       84 idle cycles and a retrain, the design passes)
     - closed
   * - P4
     - A flit that straddles two core cycles at the full lane spread was
       thought to reach 10.5 RX cycles.
     - medium
     - None needed. At the spreads that link up the worst straddled flit takes
       10.0 cycles; 10.5 arises only at a spread of 7 from an aligned earliest
       lane, which does not link up. The same run found the specification's
       parity for the spread of 7 reversed, which is corrected.
     - bench ``skew`` (8 lanes after a skip word, 7 and 6 lanes, at the full
       spread)
     - closed: not a fault
   * - P5
     - ``cfg_rst_n`` reset ``LANE_ENABLE`` to all lanes, so a lane that
       software had disabled rejoined.
     - medium
     - ``LANE_ENABLE`` is set only by ``rst_n``.
     - bench ``resets`` (lane 5 disabled, ``cfg_rst_n``, lane 5 stays out):
       failed, passes with the fix
     - closed
