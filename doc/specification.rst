Coronado-LRA specification
==========================

Coronado-LRA adapts the lane rate of four optical fibers without losing or
reordering a flit. Each fiber carries eight wavelengths (lanes), and each lane
carries 32-bit PHY words at lane_clk in each direction. A 512-bit flit is cut
into eight 64-bit words and striped over the lanes that are up, one word per
lane per core_clk cycle. When a lane is taken out for a retune, or brought
back, both ends of the link switch their lane masks on a marker word, so the
flit stream continues in order. The chiplet carries two of these blocks, eight
fibers in all.

The block is built as one channel partition, ``lra_channel``, hardened once
and placed four times (``u_channel0`` to ``u_channel3``, west to east), under
the top ``coronado_lra``. Ports and registers are defined in the interface
description (``doc/interface.rst``); this document gives the function, the
clocking, the floorplan and the budgets.

Sizes
-----

=====================  =====  ============================================
Parameter              Value  Note
=====================  =====  ============================================
``LAMBDAS``            8      lanes per fiber
``CHANNELS``           4      fibers per block
``PHY_WIDTH``          32     bits per lane per lane_clk cycle
``WORD_WIDTH``         64     bits per lane per core_clk cycle
``FLIT_WIDTH``         512    bits per flit, eight lane words
``DESKEW_DEPTH``       4      entries per lane
``TX_FIFO_DEPTH``      8      flits per channel, from the TX credit loop
``RX_BUFFER_DEPTH``    256    flits per channel in four 256x128 SRAMs
``D2D_RX_CREDITS``     8      RX credits the block holds when ready rises
``TRAIN_INTERVAL``     16     core cycles between training markers
``TRAIN_CONFIRM``      4      confirmed training markers before data
=====================  =====  ============================================

The requirements accept 6 to 8 lanes, but one flit per core cycle needs
eight 64-bit words per cycle, and 6 or 7 lanes carry only 0.75 or 0.875 of a
flit. ``LAMBDAS`` is therefore 8. All sizes are in ``lra_pkg``.

Word ``w`` of a flit is ``flit[64*w+63 : 64*w]``. Word 0 is sent first.

Lane words
----------

Every 64-bit lane word in a core cycle is a data word, an idle word, a skip
word or a marker word. A lane word travels as two PHY words, the low half
(bits 31:0) first and the high half second. The idle word has two equal
halves, so a transmitter in reset, whose gearbox phase is held and which
repeats one half, still sends idle in either pairing, and an aligned far
receiver drops it instead of taking it as data.

============  =====================================================================
Kind          Value
============  =====================================================================
idle          ``64'h9C3B_5A17_9C3B_5A17``
skip          ``64'h5E81_C6A3_0B7F_D249``
marker        ``{16'hB47D, request[7:0], flags[7:0], sequence[7:0], mask[7:0], check[15:0]}``
data          anything else, after scrambling
============  =====================================================================

The marker's check field is a CRC-16 over bits 63:16, polynomial 0x1021,
preset 0xFFFF, most significant bit first, with no final inversion. A word
is a marker only if both the code and the check match. The request field is
the sender's own ``lane_request``, the lanes that end wants up. Flag bit 0
(``aligned``) is meaningful in training markers only. The other flag bits are
sent as zero and ignored. Sequence 0 is reserved for training markers, and
lane-set changes are numbered 1 to 255, wrapping from 255 to 1.

Scrambling
~~~~~~~~~~

Eight lanes of 64 bits carry exactly 512 bits, so no bit is left over to tell
data from the codes above. Data words are therefore scrambled, and any
scrambled word that would read as a code is moved.

Each lane has a 64-bit key at each end. A data word is sent as
``data ^ key``, and the key then advances by one xorshift step
(``k ^= k << 13; k ^= k >> 7; k ^= k << 17``). Every lane's key is set to its
seed, ``64'h243F_6A88_85A3_08D3 ^ (lane + 1)``, in every marker cycle, at both
ends. Keys do not advance on idle or marker words.

If a scrambled data word would classify as idle, skip or marker on its lane,
the transmitter sends the skip word there instead, advances that lane's key,
sends idle on every higher lane of that cycle, and sends the data word in the
next cycle. The receiver drops skip words and advances that lane's key. So
every payload passes unchanged, including one that contains the codes. A
scrambled word reads as a marker with a chance of 2^-32 (16 code bits and 16
check bits) and as idle or skip with 2^-63, so at 4.5 x 10^9 words a second
a channel sends about one skip word a second, which costs one core cycle. A
word is stalled for good only if it collides on every lane's key in turn,
which is far below any error rate of the link.

Striping
--------

In each core cycle the transmitter puts the next data words of the stream on
the active lanes in order from the lowest lane. If it has fewer data words
than active lanes (the TX FIFO ran empty), the remaining lanes carry idle.
Lanes outside the transmit mask carry idle words. The next cycle starts again
at the lowest active lane. A flit may therefore
straddle two cycles, for example with seven lanes. The receiver drops idle
and skip words and takes data words in the same cycle-then-lane order, so
flits are rebuilt whatever the lane count and however the traffic pauses.

Example with lanes 0 to 6 up (mask ``8'h7F``) and two flits A and B queued:
cycle 1 carries A0 to A6 on lanes 0 to 6, cycle 2 carries A7 on lane 0 and B0
to B5 on lanes 1 to 6, cycle 3 carries B6 and B7 on lanes 0 and 1 and idle on
lanes 2 to 6 if the FIFO is then empty.

Lane-set changes
----------------

A change carries its sequence number and the new mask. In one core cycle the
transmitter sends the marker word on every lane of the old set and on every
lane that joins. From the next cycle it stripes over the new set, so a new
mask takes effect within one core cycle. After a change that only removes
lanes (a drain) it sends three idle cycles on the new set before the next
data, which the receiver uses to re-base its deskew. A change never leaves
the mask empty.

The receiver is armed with the expected sequence number. It takes a change
when a majority of its current set (more than half of the lanes in its mask)
show a marker with that number and the same mask in the same deskewed cycle.
It then drops the whole marker cycle on every lane, sets its mask, reseeds
every lane key and advances the expected number. A marker on fewer than a
majority of lanes, a change to an empty mask, a marker with another sequence
number, or a joining lane whose marker is not found within its window sets
the sticky receive error, and the receiver returns to searching (see link
training).

Both directions of a wavelength are cut by a retune, so a change always
involves both ends. Each end announces its own lane request in every marker,
keeps the request it announced last (``announced``) and the far end's last
announced request (``far_request``), both all ones after reset. The target
mask of its transmitter is

``tx_target = lane_request & (far_request | ~announced)``

so a lane follows the far end's wishes, except that a lane this end has newly
requested joins at once in the marker that announces it. The transmitter
sends a change whenever its transmit mask differs from the target, or its
lane request differs from the one it announced, no change is in its idle
tail and the far transmitter is not in training. A change that leaves the
mask as it is only announces the request; it costs its marker cycle and no
idle tail. The far transmitter counts as training until ``TRAIN_INTERVAL``
cycles have passed since the receiver last took a training marker. A change
taken by a training far end would alter the mask of that end's next training
marker, and this end's aligned receiver would search again and send both
directions back to training (about 100 idle cycles), so the change waits for
the far end's data instead. The target depends on the two
requests, not on the changes received, so a stale answer never starts
another change.

A retune of lane 3 started at end A then runs as follows. A drops lane 3 from
its request, so its target loses lane 3 and its transmitter sends a drain
marker that announces the new request. B's receiver takes it, B's
``far_request`` loses lane 3, so B's target does too and B's transmitter sends
its own drain marker, which announces B's unchanged request. A's receiver
takes that. Only when lane 3 is out of both A's transmit mask and A's receive
mask does A's sequencer raise ``pctl_req``, so no word in either direction is
on the lane during the retune. When the photonics controller acknowledges, A
requests lane 3 again and sends a join marker that announces it. B's receiver
aligns lane 3, B's target gains lane 3 (B's own request allows it) and B sends
a join marker. The retune ends when lane 3 is in both of A's masks. The
exchange stops after one marker each way, also when A readmits the lane
before B's drain answer has arrived. In a loopback an end's own markers set
its ``far_request``, and the same rules apply.

If both ends drop the same lane and one readmits it first, its join is
answered by nothing. Its target follows the far end's last request, so it
drains the lane again at once, and the lane costs one join and one drain
until the far end readmits it. Both ends retuning one wavelength at once can
also cost a retrain, because a join marker may cross a retune in progress.
When the two ends of a two-lane set each drain a different lane, the drain
markers cross and each receiver takes the other's drain. Each end is left
with one lane in each direction and a target of no lanes, which no change may
send, so both sequencers time out and give their lanes back. Nothing is lost,
since data keeps flowing on one lane each way.

Link training
-------------

After reset, and whenever the receiver loses alignment, the transmitter is in
training. It sends a training marker (sequence 0, its target mask, its lane
request, flag ``aligned`` equal to its receiver's state) on every lane of the
target and of its transmit mask, then
``TRAIN_INTERVAL - 1`` idle cycles, and repeats. The transmit mask is the last
marker's mask. If the two requests leave the target without a lane, the
marker carries the transmit mask instead, so a training marker is never
empty. Every training marker seeds the lane keys at both ends.

The receiver searches every lane in both 32-bit word alignments. When it
finds a training marker on some lane, it waits three more cycles; if by then
every lane of the marker's mask has shown the marker, it sets each lane's
gearbox slip and deskew offset so that the markers line up, with the latest
lane at offset zero, takes the marker's mask as its receive mask, expects
sequence 1 next and is aligned. Otherwise it waits for the next marker.

A receiver that is aligned records the ``aligned`` flag of every training
marker it takes (``far_aligned``). A transmitter counts the training markers
it sends in a row with its own receiver aligned and ``far_aligned`` set; the
count restarts at one with a marker whose mask differs from the last one,
because that marker takes the far receiver out of alignment. It reaches the
far receiver on the lanes of the old mask, where that receiver is aligned,
and on the new lanes, which are outside its receive mask. The far receiver
then aligns on the next training marker at the latest, one
``TRAIN_INTERVAL`` after the change, whatever the lane spread and wherever in
the interval the lane request changed. It can align on the marker that
changed the mask only if the new mask shares no lane with the old one,
because the search starts only once the receiver is no longer aligned, and
every lane that took it out of alignment has written the marker by then.
After the ``TRAIN_CONFIRM``-th
confirmed marker it leaves training at the end of that interval, in the cycle
in which the next marker would go, and starts data with sequence 1 as its
next change number. Markers are therefore never closer than
``TRAIN_INTERVAL`` cycles, and a receiver that aligns on the last marker has
its whole window before the first data word. ``TRAIN_CONFIRM`` must be at
least 2, since with 1 the marker that changes the mask is also the only
confirmed one, and ``TRAIN_INTERVAL`` must exceed the search window plus the
lane spread (3 + 3); 4 and 16 leave margin. Because the far receiver was aligned while those markers were
sent, it sees at least one of them, learns that this end is aligned, and
finishes its own training. A transmitter returns to training when its
receiver loses alignment, when the receiver takes a training marker whose
``aligned`` flag is clear (the far end lost alignment or was reset), or on
``retrain``. A ``retrain`` that arrives while the transmitter is still
training restarts its interval, so the next training marker goes out in the
following cycle and the count of confirmed markers starts again from zero.
Only such a retrain puts two training markers closer than
``TRAIN_INTERVAL``. The link then comes up whatever the order in which the two ends
leave reset, and recovers after an error. Flits are lost only between a
receiver's failure and the moment the far transmitter learns of it from a
training marker with ``aligned`` clear. Entering training rewinds the
transmitter to word 0 of its head flit, which stays in the FIFO, so the flit
that was partly sent is sent again whole, and the receiver, which drops its
partial flit, loses nothing and repeats nothing.

A training marker taken by an aligned receiver drops any partial flit
(counted as dropped words) and restarts the flit at word 0, because the far
transmitter sends no data while it trains. If the marker's lanes or offsets
differ from the current alignment, the receiver searches again and aligns on
the next training marker at the latest. A lane that joins with the new mask
and arrives later than every lane of the receive mask does show the changed
marker to the search, but the other lanes' copies are then more than four
entries back, so that search fails and the next marker aligns.

Receive path
------------

Each lane's 32-bit words are registered at the PHY pins and paired into a
64-bit word by the RX gearbox. Without slip the pair is the two words of the
current core cycle; with slip it is the second word of the previous core
cycle and the first of this one. The marker detector classifies each word as
it is written into the lane's four-entry deskew ring. While a lane searches,
it classifies both pairings and, where the other pairing holds a marker,
writes that marker and sets the slip.

All lanes write their rings in every core cycle. Each lane has its own read
pointer, and the lanes of the mask are read together. After a drain, the
receiver advances the read pointers of the remaining lanes during the three
idle cycles so that the latest remaining lane again reads at offset zero,
which keeps the latency from creeping up over repeated changes. When lanes
join, the receiver stops reading until every joining lane's marker has been
written (at most three cycles), and a joining marker found more than three
entries back, or not found three cycles after the old lanes' marker, is an
error. A change therefore costs at most four idle core cycles.

The collection crossbar takes the data words of the active lanes in order,
descrambles them and fills the flit from word 0 to word 7, with the word count
held from cycle to cycle. A full flit leaves the partition in its output
register.

Receiver details
~~~~~~~~~~~~~~~~

A lane searches while the receiver is not aligned, while it is outside the
receive mask, and while it is an awaited joining lane, whose word alignment
may have changed during its retune. The first training marker found opens a
window. When that marker is four entries back, every lane of its mask must
have shown a training marker with the same mask one to four entries back;
each lane then reads from its age less the smallest age, so the latest lane
reads at offset zero. Aligning counts as taking the marker.

An aligned receiver takes a training marker only if every lane of the receive
mask shows it in the same deskewed cycle with the receive mask in its mask
field. Otherwise it searches again, without a receive error. It also searches
again when a lane outside the receive mask holds a training marker in its
oldest ring entry, after taking the data words of that cycle. Within the
spread that the ring covers, the receive-mask lanes have then read every data
word sent ahead of the marker. For a change,
the lanes of the receive mask whose marker carries the expected sequence
vote, and a mask carried by more than half of the receive-mask lanes is
taken. A change that both removes and adds lanes is handled as a join (no
idle tail, no re-base). At a drain, the read pointers of the remaining lanes
advance by the smallest of their offsets, skipping that many idle cycles. A
change that only announces keeps every offset, since no idle tail follows it.
After a swap in which the removed lane was the only one at offset 0, every
lane reads at offset 1 or more until the next drain re-bases them. A
joining lane's marker is looked for by its sequence number in all four ring
entries. If it is not there, reading stops, and a join error is raised if the
marker has not arrived after three stall cycles or if another stall would
push a lane of the mask past offset 3.

The gearbox slip and the four ring entries cover a spread of 6 lane cycles
between the earliest and the latest lane, and of 7 when the earliest lane
needs the slip (its low half arrives in the second lane cycle of a core
cycle, an even delay in the testbench's loopback). That lane's word then
waits for the next core edge, so the latest lane, which is aligned, is 3 core
cycles behind it after the gearbox. A spread of 7 the other way, from an
aligned earliest lane to a slipped latest lane, is 4 core cycles after the
gearbox, one more than the search window and the ring hold, and the link does
not come up; the specification keeps the four-entry ring, so this is a limit
of the design. The skew run links up at a spread of 7 from an even delay and
not from an odd one.

``dropped_words`` counts, per cycle, the data words that the receiver drops:
those on the lanes of the last receive mask while not aligned, and the
partial flit's words when a training marker is taken or sends the receiver
back to searching, at a receive error or at a join error. ``rx_error`` pulses
for change and join errors only; losing alignment keeps ``rx_mask`` and
``far_aligned`` at their last values. The transmitter restarts its flit at
word 0 whenever it is in training, so a flit that was partly sent before a
return to training is sent again whole.

Transmit path
-------------

A flit from the die side enters the top's D2D input register, a pipeline
register near its partition, and the partition's TX FIFO. The compaction
crossbar takes words from the FIFO head, scrambles them and places them on the
active lanes. The TX gearbox sends the low half of the lane word in the first
lane cycle of the core cycle and the high half in the second, from the
lane-domain phase flag of the partition's divider.

Receive buffer
--------------

Each channel's RX flits enter a 256-flit buffer of four ``fakeram_256x128``
SRAMs at the top (one 512-bit flit per address). The SRAMs run on lane_clk and
make two accesses per core cycle. The read is on the lane edge in the middle
of the core cycle, and the D2D output register (core_clk) captures its data at
the end of that cycle. A flit presented to the buffer in a core cycle is
written on the lane edge that ends that cycle, after that cycle's read. A
slot read in a cycle can therefore be refilled at its end, and the occupancy
that decides a drop is counted after the read. If the buffer is full after
the read and a flit arrives, the flit is dropped and counted, because the far
end has no back-pressure path through this block. A flit is read when the
buffer holds one at the start of the cycle and the block holds an RX credit.

The kit's simulation model of the SRAM ORs each write into the old word, so
the project uses its own model with a plain write (``tb/fakeram_256x128.v``)
in every simulation. It presents the old word on the output at every enabled
access and X when ``ce_in`` is low.

Credits and ready
-----------------

Each channel has a ready output, ``d2d_ready``. It is low while ``rst_n`` is
asserted and until the core domain has left reset, and rises together with
the first credit state. While ready is low the D2D adapter sends nothing,
ignores ``d2d_tx_credit`` and clears its own credit state. When ready rises,
the adapter holds ``TX_FIFO_DEPTH`` (8) TX credits and the block holds
``D2D_RX_CREDITS`` (8) RX credits. A TX credit is returned, as a one-cycle
pulse on ``d2d_tx_credit``, for each flit that leaves the TX FIFO. The adapter
returns an RX credit as a one-cycle pulse on ``d2d_rx_credit`` for each flit it
has taken. A credit returned in the cycle in which a flit is sent counts in
the same cycle, so the count neither under- nor overflows.

The TX credit loop is seven core cycles: the partition's credit register,
the top's credit output register, the adapter's turnaround, the D2D input
register, the pipeline register near the partition, the partition edge
register and the FIFO write. Eight entries cover it with one to spare, so
full rate is kept.

Sequencer
---------

The sequencer retunes one wavelength at a time. Software writes a channel and
a set of lanes to the command register; the sequencer takes the lanes in
ascending order. For each lane it drains (clears the lane from the channel's
``lane_request``), waits until the lane is out of both the transmit and the
receive mask, raises ``pctl_req``, waits for ``pctl_ack``, lowers
``pctl_req``, waits for ``pctl_ack`` to fall, readmits the lane and waits
until it is back in both masks. It only starts while the channel's link is
up (its transmitter runs and its receiver is aligned, ``LINK_STATUS`` bits 16
and 17, while the far end may still be training), and the drain wait is met only while the link is up, because a searching
receiver's mask says nothing about the far transmitter. It refuses a lane
that is not in both masks when its drain step begins, since no answer would
come, and a drain that would leave either mask empty. ``pctl_req`` rises no
earlier than ``SEQ_SETTLE`` cfg_clk cycles (64 after reset, 228 ns) after the
lane has left both masks, so that words still in flight on the lane through
the PHY and the fiber have arrived; a far-end drain that crosses this end's
own drain would otherwise look like its answer. The request step also waits
until no lane of the block is held and no handshake is recorded (below), so
the photonics controller never has two wavelengths in its handshake. Each wait
for the masks and for ``pctl_ack`` has a time-out (``SEQ_TIMEOUT`` cfg_clk
cycles); the settle wait has none. On a time-out or a refusal the sequencer
sets its error bit, lowers ``pctl_req``, restores the lane's request and
stops.

A lane stays out of its channel's ``lane_request`` from the moment
``pctl_req`` rises until ``pctl_ack`` falls after having risen, whatever the
sequencer does meanwhile. This hold is in the block reset's domain, not the
configuration reset's, so neither a time-out nor ``cfg_rst_n`` can readmit a
lane while the photonics controller is still retuning it. The controller
always completes the four phases, raising ``pctl_ack`` once the wavelength
works even if ``pctl_req`` fell early.

The sequencer also records each wavelength from the first cfg_clk edge on
which the controller sees its request until its ``pctl_ack`` has risen and
fallen. Unlike the hold, the record is kept through ``rst_n``, so after a
block reset the request step still waits for a handshake that the reset cut.
The record cannot tell such a handshake from its own power-up value, so
``SEQ_TIMEOUT`` cfg_clk cycles after the block reset ends, every recorded
wavelength that is not held and whose ``pctl_ack`` is low is dropped. A sweep
therefore waits no longer than its own time-out. The record never keeps a lane
out of its ``lane_request``, because after a reset from any start state the
link must train on every enabled lane.

Both ends of a link must never retune one wavelength at overlapping times, and
a ``LANE_ENABLE`` bit must not rise at one end while the far end retunes that
lane. That case is outside the lossless guarantee: the first end to readmit
sends a join that the other cannot see, and the link retrains.

Protocol models
---------------

The lane-change protocol and the sequencer handshake were model-checked in
Murphi before the transmit stripe, the collect unit and the sequencer were
written (``make model``, outside CI, Debian package rumur). Each rule above
that carries a reason was added when a model found a counterexample without
it, and each counterexample is a case in ``tests/cases/``.

The message model has two ends linked both ways, each with a transmitter,
receiver, sequencer and photonics controller, three lanes with skews of 0 to 2
core cycles, idle, skip, change and training markers, two changes back to
back, joins and drains at both ends, retrains, a corrupted marker copy,
``cfg_rst_n`` or a time-out at every sequencer step, and a ``LANE_ENABLE``
write during training that clears one or two lanes, so that a request can
share no lane with the lanes in use. It checks flit order, loss and
repetition, that no word is on a wavelength under retune, and, in runs
without data, that the link comes up and every retune ends. A retune is
allowed to wait for its time-out only while the two requests share no lane,
since no change can then be sent, or while it readmits a lane that the far
end's ``LANE_ENABLE`` clears. The pipeline
model follows the collect unit cycle by cycle with its four-entry rings, mask
register, word count, keys, re-base and join stall, and checks key agreement,
word placement, order, loss, repetition and ring overruns.

To finish within five minutes each, the models are smaller than the design:
3 lanes, 2-word flits and a 2-flit FIFO in the message model, sequence
numbers 1 to 3, ``TRAIN_INTERVAL`` 6 and ``TRAIN_CONFIRM`` 2, one retune per end
and one fault per run, data in one direction only, no 32-bit halves, no
credits and no RX buffer; the pipeline model starts aligned and takes two
changes per run. Liveness is proved without data only. The message model is
split into five runs of 48 to 225 s on two threads, with 0.6 to 4.6 million
states, and only the enables and live_changes runs include the ``LANE_ENABLE``
write.

The models and the reference model also set two limits. A marker whose
copies on every receive lane are corrupted reads as data words, which can
complete a flit. With one corrupted lane word at a time this happens only on
a one-lane set. The lane spread is bounded by the four-entry ring,
as the receiver details say. A reset falling between the two halves of a
lane word would send half a data word and half an idle word, which the far
receiver takes as data, so the TX gearbox samples the lane reset once a word,
with the low half, and every word leaves either whole or as idle.

The testbench sets a third. A receive lane whose delay changes while the
receiver is aligned corrupts flits, with no error and no count, until the
receiver searches again. That takes a training marker from the far end or a
receive error. After a jump by an odd number of lane cycles the lane's 32-bit
halves pair up the other way, and the next marker on that lane also reads as
two data halves. Flits carry no check word, so the block cannot detect them.
A PHY relock that can move a receive lane's delay must therefore be bracketed
by retrains through the far end's ``CONTROL``, because a local retrain sends
only this end's transmitter into training and leaves this end's receiver
aligned.

Clocks
------

=============  ================  ===========  ===========================================
Clock          Source            Period (ns)  Where
=============  ================  ===========  ===========================================
``lane_clk``   port, mid west    0.888889     everywhere, through the scan mux at the root
``core_clk``   lane_clk / 2      1.777778     one divider at the top, one per partition
``cfg_clk``    lane_clk / 4      3.555556     top only: AXI, registers, sequencer
``scan_clk``   port, west        10.0         shift mode only
=============  ================  ===========  ===========================================

A divider is a toggle register on lane_clk that enables an integrated clock
gate, so core_clk and cfg_clk edges come from lane_clk edges through one gate
cell. The generated clocks are defined on the gate outputs
(``-edges {1 2 5}`` for core_clk, ``{1 2 9}`` for cfg_clk). Crossings among the
three functional clocks are timed as synchronous paths. The top muxes
scan_clk into the lane_clk root when ``scan_en`` is high, and the gates' test
enable is ``scan_en``, so in shift mode every register runs on scan_clk.

All dividers are held by ``div_hold``. The top makes it from the synchronized
reset, the synchronized ``scan_en`` and the chiplet's phase reference
``phase_ref``, and sends it through the same number of registers to every
divider. ``phase_ref`` is high in one lane cycle out of four, the one that ends
on the chiplet's cfg_clk rising edge. ``div_hold`` is released only in the
lane cycle that the registered ``phase_ref`` marks, so after every reset and
every return from shift both blocks on the chiplet, and the outside dividers
that follow the same reference, have their core and cfg edges on the same
lane edge. ``core_phase`` and ``cfg_phase`` are registered lane_clk outputs that
are high in the lane cycle before each core or cfg rising edge. A
``phase_ref`` pulse seen in any other lane cycle while the dividers run sets
the sticky ``phase_error`` bit.

Resets
------

==============  =============================================  ==========================================
Reset           Scope                                          Minimum length
==============  =============================================  ==========================================
``rst_n``       whole block                                    64 lane_clk cycles with lane_clk running
``cfg_rst_n``   AXI, registers but ``LANE_ENABLE``, sequencer  16 cfg_clk cycles (64 lane_clk cycles)
==============  =============================================  ==========================================

``rst_n`` is asserted asynchronously and released through a synchronizer on
lane_clk. While it is synchronized low, ``div_hold`` is low and the dividers
run, so every domain's synchronous reset sees its clock edges whatever state
the registers started in, at power-up or after a shift. After release
``div_hold`` rises until the next ``phase_ref`` mark, and the dividers restart
on it. The core and cfg reset synchronizers start on that mark and can take
one edge of the still-running dividers before the hold reaches them, so the
core domain leaves reset three or four core cycles after the restart and the
cfg domain one or two cfg cycles after it. The minimum length covers the
synchronizer (3 cycles), the hold pipeline (4 lane cycles), the reset
pipelines to the partitions (2 core cycles) and the longest handshake (an AXI
transfer, 4 cfg cycles), with margin.

``cfg_rst_n`` resets the AXI slave, the sequencer and the register file except
``LANE_ENABLE``, which only ``rst_n`` sets to all lanes. The datapath keeps
running with its current lane masks, and a lane that software has disabled
(a dark wavelength) stays out. A retune in progress is abandoned: ``pctl_req``
falls on the first cfg_clk edge at which the reset is seen, every lane request
that is not held returns to ``LANE_ENABLE``, so a lane that the sequencer
drained but had not yet requested is readmitted, and the sequencer is idle
when the reset ends. The photonics controller sees ``pctl_req`` fall before
``pctl_ack`` and must end its retune.

The controller samples ``pctl_req`` on cfg_clk rising edges, and the hold
samples the request register on the same edges. A wavelength is held out of
its lane request from the first edge on which the controller sees its request
until ``pctl_ack`` has risen and fallen, and only ``rst_n`` ends that hold
early. ``cfg_rst_n`` clears the request register on a cfg_clk edge, so a
request that has risen is seen by the controller at least once wherever the
reset falls in the cfg cycle, and its lane is held.

``rst_n`` cuts ``pctl_req`` at once and clears the hold, but not the
handshake record (see *Sequencer*), which also counts a request that the
register still held at the next cfg_clk edge, whether or not the controller
saw it. A lane whose wavelength was in its handshake rejoins its lane request
when the reset ends, and the next request waits until that handshake has ended, or at
most ``SEQ_TIMEOUT`` cfg_clk cycles after the reset.

Reset timing, as built: ``rst_n`` passes three lane_clk synchronizer stages.
The lane domain leaves reset three lane edges after ``rst_n`` rises, the
dividers are held from then until the next ``phase_ref`` mark and restart on
it, and the core domain leaves reset three or four core cycles after the
restart, depending on where the release falls in the ``phase_ref`` period.
``d2d_ready`` rises two core cycles after that, 18 to 23 lane cycles after
``rst_n`` rises. The partitions register ``div_hold`` once at their edge and
get it one register earlier than the top's dividers, so every divider sees the
same depth. ``cfg_rst_n`` has a two-stage cfg_clk synchronizer, and the cfg
domain's reset is the AND of it and the block reset.

Outputs that grant a transfer (``d2d_tx_credit``, ``d2d_rx_valid``,
``d2d_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
and ``axi_rvalid``) are gated after their output register by their domain's
asynchronously asserted reset, so they are low from the first moment of reset
even while a divided clock is stopped. No port accepts a transfer while the
logic behind it is in reset. ``pctl_req`` is gated by the block reset alone,
so it is low from the first moment of ``rst_n`` and from power-up.
``cfg_rst_n`` clears its register on a cfg_clk edge instead, so the block and
the controller always agree on whether the controller saw a request.

Latency
-------

Latency is counted from the first PHY word of a flit at the pins to the flit
at the die-side pins, with the buffer empty, a credit held and no retune in
progress. A flit spread over more than two core cycles (three lanes or fewer,
or a pause at the far transmitter) is counted from the first PHY word of its
last core cycle.

==========================================  =======  ========================================  ======
RX stage                                    Cycles   TX stage                                  Cycles
==========================================  =======  ========================================  ======
PHY register and gearbox                    1.5-2    D2D input register (top)                  1
Marker detect and deskew write              1        pipeline register near the partition      1
Deskew wait for lane spread                 0 to 3   partition edge register                   1
Descramble, collect, output register        1        TX FIFO                                   1
SRAM write (end of cycle)                   1        compaction crossbar register              1
SRAM read into the D2D output register      1        TX gearbox and PHY register               1
Total (limit 10)                            5.5-9    Total (limit 8)                           6
==========================================  =======  ========================================  ======

The gearbox stage takes 2 cycles instead of 1.5 when the lane needs its slip,
as in a loopback, where the far end's words are aligned to this end's core
cycle. The bench measures 7 core cycles of RX latency and 6 of TX latency in
its workload run, and at most 10 of RX latency in its skew run. There the
first word of a flit can be on a lane seven lane cycles earlier than its last,
and the bench counts from that first word, half a cycle more than the table's
worst case. The SRAM bypass that the plan kept in reserve is not needed.

Floorplan
---------

The plan estimated about 25,000 cells per partition and 18,000 for the top's
own logic. The first synthesis gave 55,448 cells (11,542 flops, 8,075 um2 of
cells) for the partition and 18,549 cells (7,053 flops, 2,859 um2) for the
top. About 11,000 of the partition's cells are inverters behind the flops,
because the kit's only scannable flop has an inverted output and registers
keep their polarity for the equivalence check; about 8,000 are the multiplexers
of the deskew read and the two crossbars, and the 24 word classifiers (eight
on the transmit side, two pairings on each receive lane) add most of the rest.
``LAMBDAS`` stays at 8, and the planned size is corrected to these figures.

The partition is sized at 52% utilization from its synthesized area:
8,075 um2 / 0.52 = 15,530 um2 of core, drawn as 142.3 x 111.2 um. Its height
is chosen so that the top keeps its 2.4:1 shape. Its PHY pins lie on the
south edge in lane order, lane 0 at the west, with each lane's gearbox, marker
detector and deskew in a column above its pins. The crossbars fill the north
half, and the flit, control and clock pins are on the north edge.

The top holds four partitions (63,300 um2), sixteen SRAMs (16 x 16.72 x 84 =
22,470 um2) and its own cells (2,859 um2), 88,600 um2 in all, so at 54% its
core is about 164,000 um2, drawn as 628.1 x 261.9 um (2.40:1). The partitions
sit in a row flush with the south edge with channels of 12 um or less. Above
each partition stand its four SRAMs as two mirrored pairs whose pin edges face
a channel holding that channel's buffer logic. The D2D registers lie in the
north band under their channel's pins, and the AXI, sequencer and reset logic
near the west end of the SRAM band. These outlines are fixed at RTL freeze.

Partitions route on M1 to M6 and the top on M1 to M7, with power on M8 and M9.
The 3% static IR-drop budget is shared as 1% in a partition and 2% at the top,
counting each SRAM at 4 mW.

Clock trees
-----------

The trees are capped at 590 ps insertion for lane_clk and 700 ps for core_clk
and cfg_clk from the block pin. The top trunk runs from the mid-west pin along
the band between partitions and SRAMs and branches to the four partition
clock pins, the SRAMs and the top's registers. A partition's own tree is built
to about 200 ps. The SRAM clock pins are about 30 ps (fast corner) ahead of
the partition registers that write them, inside the 100 ps crossing-skew
limit. The top registers that send TX flits into a partition are clocked no
earlier than the partition's core registers. The partition's TX inputs carry
hold delay for their own input budget, so the hop needs no further lag, and a
lag would count against the 100 ps skew of core_clk across the block.
