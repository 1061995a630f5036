Coronado-LRA integration notes
==============================

Coronado-LRA sits between the optical PHY and the die-to-die (D2D) adapter of
the chiplet. It is one hard macro, ``coronado_lra``, 628.128 x 261.900 um,
with four channel partitions (``u_channel0`` to ``u_channel3``) in a row
along its south edge and sixteen RX buffer SRAMs above them. Each partition
talks to one fiber's PHY macro through the south edge, and the D2D adapter
meets the block at the north edge. The chiplet carries two of these blocks.

These notes are for the engineer who builds the chiplet top. The ports and
registers are defined in the interface description, and the function in the
specification. Every figure below names the run that made it. Route-9 is
the layout of both levels from a clean build of commit b21cdf4. The figures
that we measured on it come from ``make integration-figures`` and from the
project's layout checks. S8 and T6 are the whole sign-offs of the partition
and the top on route-9 (S8 inside the clean ``make signoff`` of b21cdf4, T6
on commit df40d52, whose RTL, constraints and flow are those of b21cdf4),
and the IR drop, power and electrical figures and the sign-off verdicts below
are theirs. Release 1.0 (commit 9619b52, run R1) is the layout before the
RTL mends that route-9 carries.

Placement
---------

The block is placed unrotated (orientation N). Rotating it would move the
PHY edge, and mirroring it would reverse the lane order along that edge, so
neither is supported. Inside the block everything is fixed, at the places
below, which were measured again on the route-9 DEF:

=====================  ========================================  ===============================================
Instance               Lower left corner (um), orientation       Notes
=====================  ========================================  ===============================================
``u_channel0``         (22.896, 0), N                            fiber 0, westmost
``u_channel1``         (177.120, 0), N                           fiber 1
``u_channel2``         (331.344, 0), N                           fiber 2
``u_channel3``         (485.568, 0), N                           fiber 3, 0.216 um from the east edge
SRAM row               y = 123.12, four per channel above it     16.72 x 84 um each, in mirrored pairs
=====================  ========================================  ===============================================

Each partition is 142.344 x 111.240 um, and the channels between partitions
are 11.88 um wide. The 22.9 um band at the west end holds the AXI slave,
the sequencer and the reset logic. On route-9 the D2D registers lie in the
north band above the SRAMs (y from 207 um up) and in the gaps between the
SRAMs, down to y = 182 um.

Each partition's south edge is the block's south edge. The PHY macro of
fiber ``c`` abuts the block directly under ``u_channel<c>``, with its pins on
the partition's PHY pins, so there is no wire between them. The D2D adapter
abuts or faces the north edge, where the flit pins lie above their partitions'
flit pins. The AXI master, the photonics controller, the test controller and
the clock and reset sources connect at the west edge.

Signals use M1 to M7 inside the block, and M8 and M9 carry only power. The
abstract obstructs M1 to M9 over the whole outline, so nothing may be placed
over the block and no chiplet net may cross it on any metal up to M9. The
chiplet reaches the block only at its pins and from above onto the M9 supply
straps.

Pins
----

Signal pins are 0.024 x 0.096 um on the kit's pin tracks (0.048 um pitch),
at least two tracks (0.096 um) apart. North and south pins are on M5 and west
pins on M4. There are no pins on the east edge. The table gives each
interface's place along its edge, measured again on the route-9 DEF with
``scripts/def_figures.py``.

======================  =====  =====  =====  ===================  ==========================================
Interface               Pins   Edge   Layer  Span (um)            Order
======================  =====  =====  =====  ===================  ==========================================
``phy_rx_data``         1024   South  M5     x 23.916 to 618.876  on the partitions' pins, see below
``phy_tx_data``         1024   South  M5     x 31.932 to 626.892  on the partitions' pins, see below
``d2d_tx_flit``         2048   North  M5     x 33.948 to 617.532  above each partition's ``tx_flit`` pins
``d2d_rx_flit``         2048   North  M5     x 34.044 to 617.628  interleaved with ``d2d_tx_flit``
D2D valid, credit,      20     North  M5     x 93.564 to 556.620  five per channel, over the partition's centre
ready
``core_phase``          1      North  M5     x 11.436
``scan_in``             56     West   M4     y 1.020 to 61.020    ascending bit from the south
``scan_out``            56     West   M4     y 62.124 to 122.556  ascending bit from the south
``axi_*``               106    West   M4     y 123.372 to         port declaration order, from the south
                                             175.260
``lane_clk``            1      West   M4     y 130.956            mid height
clock, reset, test,     6      West   M4     y 130.572 to         next to ``lane_clk``: ``phase_ref``,
phase                                        131.244              ``cfg_rst_n``, ``scan_clk``, ``rst_n``,
                                                                  ``scan_en``, ``cfg_phase``
``pctl_req``            32     West   M4     y 175.740 to         ascending bit from the south
                                             191.052
``pctl_ack``            32     West   M4     y 191.532 to         ascending bit from the south
                                             206.892
======================  =====  =====  =====  ===================  ==========================================

On the PHY edge each lane has a column of 142.344 / 8 = 17.793 um in its
partition, lane 0 at the west. The 32 received bits fill the west half of the
column and the 32 sent bits the east half, in ascending bit order, each pin
aimed at the centre of its 1/64 of the column and moved to the nearest free
track. For example, lane 0 of channel 0 starts with ``phy_rx_data[0]`` at
x = 23.916 um and ``phy_tx_data[0]`` at x = 31.932 um. The PHY macro's pins
must sit exactly on these, so its designer should take them from the block's
LEF rather than from the rule.

On the D2D edge each partition's 512-bit flit is split into two groups of
256 bits, centred at one quarter and three quarters of the partition's width.
Within a group, the TX and RX bits of one index are neighbours (TX to the
west), and pairs step by 0.192 um in ascending bit order.

Clocks
------

``lane_clk`` (1.125 GHz) enters at the middle of the west edge and is the only
functional clock pin. core_clk and cfg_clk are divided from it inside the
block by clock gates, so every core and cfg edge is a lane_clk edge. The trunk
runs east along the band between the partitions and the SRAMs.

The chiplet's clock tree has no trims, so the PHY macros, the D2D adapter and
the west-edge logic must have the insertion delay of the block's registers at
their interface, at every corner. The port budgets below count from the mean
arrival at the block's registers, so any difference comes straight out of
them. These are the arrivals from the ``lane_clk`` pin on route-9, midway
between early and late, measured flat with the partitions' own netlists and
parasitics (``make integration-figures``). SS, TT and FF are the kit's
corners at 0.63 V and 100 C, 0.7 V and 25 C, and 0.77 V and 0 C.

===================================  ===========  =========  =================  =================  =================
Registers at                         Clock        Registers  SS mean (range)    TT mean (range)    FF mean (range)
===================================  ===========  =========  =================  =================  =================
``phy_rx_data``                      lane_clk     1024       451 (442 to 458)   344 (336 to 352)   284 (276 to 293)
``phy_tx_data``                      lane_clk     1024       451 (443 to 458)   345 (338 to 353)   285 (279 to 293)
D2D inputs                           core_clk     2056       432 (422 to 440)   332 (323 to 337)   275 (266 to 279)
D2D outputs                          core_clk     2061       431 (422 to 437)   331 (324 to 334)   274 (267 to 277)
AXI inputs                           cfg_clk      482        446 (445 to 449)   340 (339 to 343)   281 (279 to 284)
AXI outputs                          cfg_clk      40         445 (444 to 447)   340 (339 to 341)   280 (279 to 281)
``pctl_ack``, ``pctl_req``           cfg_clk      65         445 (444 to 446)   340 (339 to 341)   281 (279 to 282)
``phase_ref``                        lane_clk     1          446                340                280
``core_phase``, ``cfg_phase``        lane_clk     2          446 (446 to 447)   339                279 (278 to 279)
every lane_clk register              lane_clk     4219       450 (379 to 462)   344 (291 to 353)   284 (241 to 294)
every core_clk register              core_clk     48488      448 (422 to 487)   342 (323 to 371)   283 (266 to 305)
every cfg_clk register               cfg_clk      760        446 (444 to 449)   340 (339 to 343)   281 (279 to 284)
===================================  ===========  =========  =================  =================  =================

Times are in ps. The SS and FF maxima agree with the project's clock check
on route-9 (``make check-clock-targets``: insertion 462, 487 and 449 ps at
SS, and 294, 305 and 284 ps at FF, against limits of 590 and 700 ps). The TT
column was measured only for these notes. The PHY registers of the four
partitions spread over 17 ps at SS, so a PHY macro that matches the block's
mean is within about 9 ps of every partition.

``phase_ref`` marks the chiplet's cfg_clk phase. It is high in one lane cycle
out of four, the one that ends on a cfg_clk rising edge of the chiplet. Both
blocks on the chiplet, and any outside divider that must share their edges,
take ``phase_ref`` from one source, because each block releases its dividers
only on a ``phase_ref`` mark. After every reset and every return from scan
shift both blocks then have their core and cfg edges on the same lane edge. A
pulse in any other lane cycle while the dividers run sets
``STATUS.phase_error``.

``core_phase`` (north edge) and ``cfg_phase`` (west edge) are registered
lane_clk outputs that are high in the lane cycle before each core_clk or
cfg_clk rising edge of this block. The D2D adapter can use ``core_phase`` to
find the core edge on which the block samples its flits, and the AXI master
and the photonics controller can use ``cfg_phase`` in the same way. Both stay
low while the dividers are held.

``scan_clk`` (100 MHz) is used in shift mode only. The block muxes it into the
lane_clk root when ``scan_en`` is high.

Resets
------

Both resets are active low and asserted asynchronously. They are released
through synchronizers inside the block, so neither edge needs timing from the
chiplet.

=============  ============================================  ==========================  ==================================================
Reset          Scope                                         Minimum length              Ports while it is low
=============  ============================================  ==========================  ==================================================
``rst_n``      whole block, ``LANE_ENABLE`` set to all       64 lane_clk cycles with     ``d2d_ready``, ``d2d_tx_credit``,
               lanes                                         lane_clk running            ``d2d_rx_valid``, the AXI ready and valid outputs
                                                                                         and ``pctl_req`` low at once, PHY outputs carry
                                                                                         idle words, phase outputs stop
``cfg_rst_n``  AXI slave, sequencer, registers other than    16 cfg_clk cycles           AXI ready and valid outputs low at once,
               ``LANE_ENABLE``                               (64 lane_clk cycles)        ``pctl_req`` low from the first cfg_clk edge; the
                                                                                         PHY, D2D and phase ports run on
=============  ============================================  ==========================  ==================================================

At power-up we expect this order:

1. The supply comes up with ``rst_n`` low, ``scan_en`` low and ``lane_clk``
   running.
2. ``phase_ref`` runs. Without it the dividers stay held after ``rst_n``
   rises, so the core and cfg domains stay in reset and ``d2d_ready`` stays
   low.
3. ``rst_n`` stays low for at least 64 lane cycles, then rises.
   ``cfg_rst_n`` may rise with it or later. It needs no pulse of its own,
   because the cfg domain's reset is the AND of both.
4. ``d2d_ready`` rises 18 to 23 lane cycles after ``rst_n``, when the core
   domain has left reset. The link then trains by itself, whichever end
   leaves reset first.

``d2d_ready`` is one output per channel. While it is low, the adapter sends
nothing, ignores ``d2d_tx_credit`` and clears its own credit state. When it
rises, the adapter holds 8 TX credits and the block holds 8 RX credits. It
falls at once when ``rst_n`` falls, and a flit or credit that the adapter
offers while it is low is not taken.

``pctl_req`` is driven from a cfg_clk register. ``cfg_rst_n`` clears it on the
first cfg_clk edge at which the reset is seen, which is also an edge on which
the photonics controller samples it, so the controller sees every request that
has risen at least once. ``rst_n`` cuts it at once, and it is low from
power-up.

``cfg_rst_n`` alone leaves the datapath running with its current lane masks.
A lane that software disabled in ``LANE_ENABLE`` stays out. A retune in
progress is abandoned: ``pctl_req`` falls on the next cfg_clk edge, and a lane
whose request had risen returns when ``pctl_ack`` has risen and fallen. A lane
that was drained but not yet requested returns at once. The controller must
therefore finish its four phases even when ``pctl_req`` falls before
``pctl_ack``.

``rst_n`` during a retune returns the lane to its lane request when the reset
ends, even while the controller still retunes its wavelength. The block raises
no new request until that handshake has ended, or for at most ``SEQ_TIMEOUT``
cfg_clk cycles after the reset (4096 after reset, 14.6 us), so the controller
never has two wavelengths in its handshake. After power-up the first retune
may wait for the same time.

Test
----

The block has 56 scan chains, all shifted on ``scan_clk`` with ``scan_en``
high. The chain lengths are those that the project's scan shift check
measured on route-9 (``make check-scan-shift``). "Inverted" means that
``scan_out`` shows the complement of the bit shifted in, because the kit's
scan flop has an inverting output.

======================  ===================  ======================================================  =======================================================
Chains                  Ports                Length (flops)                                          Polarity
======================  ===================  ======================================================  =======================================================
top, 8                  0 to 7               900 (chains 0 and 4), 901 (the others), 7,206 in all    true on chains 0 and 4, inverted on the others
channel ``c``, 12 each  8 + 12c to 19 + 12c  962 (local chains 0, 4, 8) and 963, 11,553 per channel  true on local chains 0, 4 and 8, inverted on the others
======================  ===================  ======================================================  =======================================================

The divider counters, the divider hold pipeline and the flops with an
asynchronous reset are left off the chains (25 flops at the top, 2 per
partition). At the top the latter are the reset and ``scan_en``
synchronizers and the flag that releases the core and cfg domains.

A shift runs as follows:

1. With ``lane_clk`` and ``scan_clk`` both low, ``scan_en`` rises. The root
   clock mux is a plain AND-OR gate, so switching it while either clock is
   high makes a short pulse.
2. ``scan_en`` stays high for the whole shift. The root mux then feeds
   ``scan_clk`` into the lane_clk tree, every flop takes its scan input, and
   the divider clock gates pass ``scan_clk`` to the core and cfg registers
   and to the partitions, while the dividers themselves are held.
   ``rst_n`` and ``cfg_rst_n`` stay high.
3. Load and unload take 963 ``scan_clk`` cycles, the longest chain. The
   shift-mode constraints give the tester 3 ns of the 10 ns period at every
   port.
4. ``scan_en`` falls, again with both clocks low. The dividers restart on the
   next ``phase_ref`` mark. The registers then hold the shifted pattern, so
   ``rst_n`` is asserted before functional use. It may fall in the same lane
   cycle as ``scan_en``, since the dividers run while it is low.

``scan_en`` is static in each mode and must not pulse for less than the hold
pipeline, about five lane cycles. While it is high, every output, ``pctl_req``
and the D2D valid and credit outputs included, carries chain data, so the
photonics controller and the D2D adapter must ignore the block through a
shift.

Power
-----

The block has one supply (VDD, 0.7 V nominal) and one ground (VSS). Its
supply pins are the M9 straps, which run the full height of the block. The
straps below were measured again on the route-9 layouts.

=============  =====  ==============  ===========  ==========  ================================================
Level          Layer  Straps per net  Width (um)   Pitch (um)  Place
=============  =====  ==============  ===========  ==========  ================================================
``coronado``   M9     29              1.600        21.6        VDD left edges at x = 6.72 + 21.6k,
``_lra``                                                       VSS at x = 3.52 + 21.6k
partition      M6     26              0.288        4.32        full width, joined by the top's M7 straps
=============  =====  ==============  ===========  ==========  ================================================

The static IR runs of sign-off feed each net over its block pins on their
highest layer, and neither sign-off configuration names other feed points.
T6 therefore held every M9 strap at the supply along its whole length, and S8
every M6 strap of the partition. No bump pitch was assumed. The chiplet must
connect every M9 strap, and the drop of its own grid and bumps down to the
straps comes on top of the figures below.

The 3% static drop per rail is shared as 1% in a partition and 2% at the top.

========================  ==========================  ==========================  =================================
Level                     VDD                         VSS                         Run
========================  ==========================  ==========================  =================================
partition (limit 1%)      0.19% (1.34 mV)             0.20% (1.41 mV)             S8
top (limit 2%)            1.09% (7.64 mV)             1.16% (8.10 mV)             T6
sum (limit 3%)            1.28%                       1.36%
========================  ==========================  ==========================  =================================

The top's worst VDD drop is at an SRAM (``u_rx_buffer3.u_sram3``), its worst
VSS drop at a delay cell on the north edge (T6).

The IR runs take the workload power of the bench's workload run at TT, with
lane_clk at its full rate. Each SRAM counts at 4 mW, its full load.

=====================  ============  ==================================================================
Level                  Power (mW)    Run
=====================  ============  ==================================================================
partition              24.1          S8
``coronado_lra``       231.4         T6, with 213.7 mW in the four partitions and the sixteen
                                     SRAMs
=====================  ============  ==================================================================

Timing views
------------

Every level is timed in two modes at three corners. The kit's standard cells
have views at each corner. The SRAM has a typical view only, so it is used at
every corner with 10% derates on its own delays (0.90 early, 1.10 late).

=======  ========================  ========================================================================
Mode     Constraints               What they time
=======  ========================  ========================================================================
func     ``<level>.func.sdc``      lane_clk at 888.889 ps with core_clk and cfg_clk generated on the divider
                                   gates, ``scan_en`` held at 0
shift    ``<level>.shift.sdc``     ``scan_clk`` at 10 ns on every register, ``scan_en`` held at 1, every
                                   port at 3 ns outside
=======  ========================  ========================================================================

The port budgets of the functional mode are the outside share of each period,
counted from the mean clock arrival at the block's registers (the table under
*Clocks*). Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 4 fF.

============================================  ========  ===============================  ===========
Ports                                         Clock     Outside share (ps)               Period (ps)
============================================  ========  ===============================  ===========
``phy_rx_data``, ``phy_tx_data``              lane_clk  310                              888.9
``phase_ref``, ``core_phase``, ``cfg_phase``  lane_clk  444.4                            888.9
``d2d_*``                                     core_clk  800                              1,777.8
``axi_*``                                     cfg_clk   1,950                            3,555.6
``pctl_req``, ``pctl_ack``                    cfg_clk   1,750                            3,555.6
``scan_in``, ``scan_out``                     lane_clk  100 (idle in this mode)          888.9
``rst_n``, ``cfg_rst_n``                      none      release within 888.9, no hold
============================================  ========  ===============================  ===========

The minimum delay at every port is 0. For an input this means that the
outside holds its data until the clock edge has reached the block's mean
arrival, and for an output that the outside's capture register needs no hold
time beyond that arrival. The flat timing of route-9 at FF (``make
check-flat-timing``, its hold report of each interface) gives the margin
that the block leaves:

===========  =====================  ======================  ====================================================
Interface    Hold slack, func (ps)  Hold slack, shift (ps)  Where it comes from
===========  =====================  ======================  ====================================================
PHY inputs   47.9                   42.4                    three delay cells at each PHY input of the partition
PHY outputs  11.2                   11.4                    clock-to-output and a short wire, no delay cell
D2D inputs   25.6                   22.8                    two to six delay cells
D2D outputs  3.3                    3.2                     clock-to-output and a short wire, no delay cell
AXI inputs   15.2                   14.0                    one to five delay cells
AXI outputs  37.0                   14.8                    clock-to-output
===========  =====================  ======================  ====================================================

The PHY and the D2D adapter must supply their own hold time after their
clock pin. Their capture register's hold requirement, plus any lateness of
their clock against the block's mean arrival, must stay within 11.2 ps at
the PHY and 3.3 ps at the adapter (11.4 and 3.2 ps in shift), or they add
delay on their side. The photonics ports were not part of that table.

The hand-off package (``make handoff``, in ``build/handoff/<level>``) holds,
for each level:

======================================  ===============================================================
File                                    Contents
======================================  ===============================================================
``<level>.gds``                         the final layout
``<level>.lef``                         the abstract, with M1 to M9 obstructed over the outline
``<level>.v``, ``<level>_physical.v``   the netlist without and with fill, tap and decap cells
``<level>.spef``                        the extracted parasitics
``<level>_<mode>_<corner>.sdc``         six standalone constraint files, one per mode and corner, with
                                        the port budgets fixed to this layout's clock arrivals at that
                                        corner
``<level>_<mode>_<corner>.lib``         six Liberty models, one per mode (func, shift) and corner
                                        (ss, tt, ff)
``manifest.txt``                        every file with the commit it was made from
======================================  ===============================================================

The committed constraints count each port budget from the register whose
clock arrives nearest the mean arrival, and the timer picks that register
at the corner it has loaded. The register can differ from corner to corner
(on the top of route-6, the scan_clk budgets at FF counted from another
register than at SS, 2.4 ps apart in hold), so a single standalone file per mode would match
the block's own timing at one corner only. Each standalone SDC is therefore
written in a session with its corner alone loaded, and must be read with the
views of that corner. `make check-handoff-timing` times each against the
committed constraints on the same netlist and SPEF at SS and FF.

Each Liberty model is written in a session of its own from the mode's
constraints with the port driver taken out, because a ``set_driving_cell``
would otherwise enter every arc of the model. Its arcs refer to the
``lane_clk`` pin (``scan_clk`` in shift) and contain the clock tree as built.
The models of the partition in the current flow are functional mode only,
one per corner, and the top's sign-off uses them in both modes.

On route-9 the top's functional models match the timer on the same layout
(``make check-models``) in every port group but the setup arcs of the two
resets, the late arcs of ``axi_wready`` and one setup arc of
``d2d_rx_credit`` at SS. The reset arcs differ because of what a Liberty arc
can express.

The setup arcs of ``rst_n`` and ``cfg_rst_n`` are the release, the rising
edge, at the recovery checks of the first synchronizer stages. The models
measure them against ``lane_clk`` at the pin with the block's clock tree
folded in, as for any register:

=============  ===============  ===============  ===============
Reset          SS (ps)          TT (ps)          FF (ps)
=============  ===============  ===============  ===============
``rst_n``      -380.3 (22.4)    -292.9 (15.2)    -239.7 (14.8)
``cfg_rst_n``  -388.3 (10.8)    -299.0 (7.1)     -246.8 (7.1)
=============  ===============  ===============  ===============

The block's constraints time the same paths as a max delay of one lane
period (888.9 ps) from the pin with the clock latency ignored. The figure in
parentheses is the block's own part of it, the path and the recovery time. A
Liberty model cannot carry that exception, because each of its check arcs is
read against the clock's arrival at the model's clock pin. Read at the
chiplet, the models' arcs are therefore about 400 ps easier than the block's
constraints at SS. The chiplet must not close these two pins on the models'
arcs. Because the synchronizers take the release at any time (see
*Resets*), a false path to both pins is the usual choice. A chiplet that
times the release as the block does needs a max delay that ignores the clock
latency, with its own part of the path kept within 888.9 ps less the block's
part (866.5 ps for ``rst_n`` and 878.1 ps for ``cfg_rst_n``, at SS, the
tightest corner).

On route-9 ``axi_wready`` is driven by a buffer on the net of
``axi_awready``, so its delay grows with the load on ``axi_awready``. An arc
can only follow the load on its own pin, so the models take the other port
at its driver's limit (184.32 fF). The late clock-to-output of
``axi_wready`` therefore comes out 249.0 ps too large at SS, 135.3 ps at TT
and 78.3 ps at FF, while its early arcs agree with the timer within 1 ps.
Read on the models, setup at the chiplet's capture register is pessimistic
by that much, and hold is unaffected. A layout that gives each of the two
ports its own buffer on the ready net removes the error, and the model check
shows it.

The setup arc of ``d2d_rx_credit[2]`` for a falling input is 5.0 ps larger in
the SS model than in the timer, just beyond the check's tolerance, so the
model errs on the safe side there.

What was not analyzed
---------------------

**Crosstalk.** The router's crosstalk repair is off, because it added about
20,000 buffers at the top without a limit asking for it, and sign-off has no
noise analysis. Neither level has been checked for crosstalk delay or
glitches. The longest top-level nets are the scan outputs from the partitions
to the west edge. Their values matter only in shift, at 100 MHz, but they
switch in functional mode with the flops that drive them. These are the
longest of them and the longest functional nets on route-9 (lengths and
layers from the DEF, slews at SS from the flat timing, both by ``make
integration-figures``):

====================  ===========  ===============================  ==========  ==========================================
Net                   Length (um)  Layers (um)                      Slew (ps)   Connects
====================  ===========  ===============================  ==========  ==========================================
``scan_out[29]``      335.3        M6 287, M7 45                    332         channel 1 chain end to the west edge
``scan_out[31]``      335.3        M6 285, M4 29, M7 21             418         channel 1 chain end
``scan_out[30]``      323.9        M6 221, M4 82, M7 20             426         channel 1 chain end
``scan_out[27]``      323.4        M6 262, M7 56                    339         channel 1 chain end
``scan_out[28]``      323.3        M6 184, M4 88, M7 39             339         channel 1 chain end
``net5168``           152.0        M4 80, M5 53, M6 18              59          TX mask bit of channel 3 to the sequencer
``_02614_``           143.6        M7 101, M5 41                    80          TX flit bit into channel 0
``net5335``           130.6        M6 56, M3 47, M4 27              91          core reset to the drop counters
``net5912``           128.8        M7 66, M6 63                     52          core divider count to its clock gate
``net5522``           128.6        M7 61, M6 51, M5 14              110         TX flit bit into channel 1
``net4807``           127.5        M7 56, M4 41, M6 10              96          cfg divider count to the drop counters
``net4872``           127.0        M4 105, M2 12                    103         channel 2 ``far_aligned`` to its register
``net3533``           125.7        M6 107, M7 14                    122         SRAM address bit 3, RX buffer 2
``net3530``           125.5        M6 98, M5 18                     100         SRAM address bit 0, RX buffer 2
====================  ===========  ===============================  ==========  ==========================================

The slews of the scan outputs are taken at the ports with the 4 fF load of
the constraints. Six of them are above the kit's 320 ps limit for a cell
input, which no check applies at a port: ``scan_out[25]`` and
``scan_out[27]`` to ``scan_out[31]``, up to 426 ps at ``scan_out[30]``. The
chiplet should buffer these nets close to
the west edge. Sign-off's electrical check passed the
top in T6 (worst slew 275 ps at SS, at a delay cell, and worst load 14.3 fF
at SS). The nets
from ``scan_en`` to the root clock mux and to the scan enables (up to 182 um)
are static in each mode.

**SRAM timing.** The kit's SRAM model is typical only, so every SRAM path at
SS and FF rests on the 10% derates and is an estimate. This covers the RX
buffer writes from the partitions and the reads into the D2D output
registers.

**Abutted PHY nets.** The parasitics check of sign-off fails on the 2,048
PHY nets of the top, which join a top port to its partition's pin by
abutment and carry no wire, so the extraction writes no net for them. It
stands in the open-item list as a limit of the sign-off command, and ``make
check-abutted-nets`` stands in for it. On T6's parasitics that check found
all 2,048 nets abutted with no wire and no other net without parasitics. T6
therefore ended in SIGNOFF OPEN with the other 28 checks passed, and the top
is not signed off. The partition is signed off (S8, SIGNOFF PASS).

**Other gaps.** Only the static IR drop was analyzed, with no dynamic drop
and no current density limit. The kit has no antenna rules. All flat figures
in these notes, like those of the project's layout checks, use the flow's one
extraction at every corner.

Limits of the design
--------------------

These come from the specification and the run records, and the chiplet must
respect them:

* The deskew ring covers a spread of 6 lane cycles between a channel's
  earliest and latest lane, and 7 only when the earliest lane needs the
  gearbox slip (its low half arrives in the second lane cycle of a core
  cycle). The PHYs and fibers must stay within that.
* A receive lane whose delay changes while the receiver is aligned corrupts
  flits, with no error and no count, until the receiver searches again, which
  takes a training marker from the far end or a receive error. After an odd
  jump the next marker on that lane also reads as data. Flits carry no check
  word, so the block cannot detect them. A PHY relock that can move a receive
  lane's delay must therefore be bracketed by retrains through the far end's
  ``CONTROL``, since a local retrain leaves this end's receiver aligned.
* A marker whose copies on every receive lane are corrupted is read as data
  words, which can complete a flit. With one corrupted lane word at a time
  this happens only on a one-lane set.
* Both ends of a link must never retune one wavelength at overlapping times,
  and a ``LANE_ENABLE`` bit must not rise at one end while the far end
  retunes that lane. Either case is outside the lossless guarantee and costs
  a retrain.
* The photonics controller must complete its four-phase handshake even when
  ``pctl_req`` falls early.
* The RX buffer has no back-pressure to the far end. A flit that arrives at
  a full buffer is dropped and counted, so the adapter must return its RX
  credits at the flit rate to avoid drops.
* ``phase_ref`` must come from the chiplet's own cfg divider phase and be
  shared by both blocks, and ``scan_en`` must change only with both clocks
  low.
