Coronado-LRA interface
======================

This is what the chip sees at the block's ports and registers. Bit
``c*8 + l`` of a per-lane bus belongs to lane ``l`` of channel ``c``; bits
``(c*8 + l)*32 + 31 : (c*8 + l)*32`` of a PHY bus are that lane's word, and bits
``c*512 + 511 : c*512`` of a flit bus are channel ``c``'s flit. Timing budgets
are the outside share of the period, measured from the mean clock arrival at
the block's registers.

Top ports
---------

===================  ===  =====  ===========  =====  ===================================================
Port                 Dir  Width  Clock        Edge   Function
===================  ===  =====  ===========  =====  ===================================================
``lane_clk``         in   1                   West   1.125 GHz lane clock from the chiplet PLL (mid west)
``scan_clk``         in   1                   West   100 MHz test clock, shift mode only
``rst_n``            in   1      async        West   block reset, active low
``cfg_rst_n``        in   1      async        West   configuration reset, active low
``scan_en``          in   1      static       West   scan shift enable, held in each mode
``scan_in``          in   56     scan_clk     West   chain inputs: 0 to 7 top, 8+12c to 19+12c channel c
``scan_out``         out  56     scan_clk     West   chain outputs, as ``scan_in``
``phase_ref``        in   1      lane_clk     West   phase reference, high in the lane cycle ending on a cfg_clk rise
``core_phase``       out  1      lane_clk     North  registered, high in the lane cycle before each core_clk rise
``cfg_phase``        out  1      lane_clk     West   registered, high in the lane cycle before each cfg_clk rise
``phy_rx_data``      in   1024   lane_clk     South  received PHY words, 310 ps outside
``phy_tx_data``      out  1024   lane_clk     South  transmitted PHY words, 310 ps outside
``d2d_tx_flit``      in   2048   core_clk     North  TX flits from the die side, 800 ps outside
``d2d_tx_valid``     in   4      core_clk     North  TX flit valid, one per channel
``d2d_tx_credit``    out  4      core_clk     North  TX credit return, one-cycle pulse per freed entry
``d2d_rx_flit``      out  2048   core_clk     North  RX flits to the die side
``d2d_rx_valid``     out  4      core_clk     North  RX flit valid
``d2d_rx_credit``    in   4      core_clk     North  RX credit return from the adapter
``d2d_ready``        out  4      core_clk     North  channel out of reset; credits start when it rises
``axi_*``            --   --     cfg_clk      West   AXI4-Lite slave, 12-bit address, 32-bit data, 1,950 ps
``pctl_req``         out  32     cfg_clk      West   retune request per wavelength, 1,750 ps
``pctl_ack``         in   32     cfg_clk      West   retune acknowledge per wavelength, 1,750 ps
===================  ===  =====  ===========  =====  ===================================================

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``,
``axi_rvalid`` and ``axi_rready``. There is no protection input.

Die-side flit ports
-------------------

A TX flit is taken in a core cycle in which ``d2d_tx_valid`` is high. The
adapter may send only while it holds a credit; it holds 8 when ``d2d_ready``
rises. The block returns one credit as a one-cycle pulse on ``d2d_tx_credit``
for each flit that leaves its TX FIFO. A credit that arrives in the cycle in
which a flit is sent counts in that cycle.

An RX flit is presented in a core cycle in which ``d2d_rx_valid`` is high,
for exactly that cycle. The block sends only while it holds an RX credit,
and holds 8 when ``d2d_ready`` rises. The adapter returns one credit as a
one-cycle pulse on ``d2d_rx_credit`` for each flit that it has taken.

While ``d2d_ready`` is low (reset) the adapter sends nothing, ignores the
credit outputs and clears its own credit state. ``d2d_ready`` is low from the
moment ``rst_n`` falls. A flit or a credit that the adapter offers while
``d2d_ready`` is low is not taken.

Flits arrive at ``d2d_rx_flit`` in the order in which they were written to
``d2d_tx_flit`` at the far end. A flit that arrives while the 256-entry
buffer is full (after that cycle's read) is dropped and counted.

Photonics handshake
-------------------

``pctl_req`` and ``pctl_ack`` form a four-phase handshake per wavelength. The
block raises ``pctl_req`` only after the wavelength carries no traffic in
either direction, and keeps it high until ``pctl_ack`` rises. It then lowers
``pctl_req``, and the controller lowers ``pctl_ack``. At most one request is
high at a time. ``pctl_req`` comes from a cfg_clk register. ``cfg_rst_n``
lowers it on the first cfg_clk edge at which the reset is seen, possibly
before ``pctl_ack``, so a request that has risen is always seen by the
controller on at least one edge. ``rst_n`` lowers it at once. After
``rst_n``, the block raises no request until the controller has finished a
handshake that the reset cut, or for at most ``SEQ_TIMEOUT`` cfg_clk cycles.

Registers
---------

All registers are 32 bits at word-aligned byte addresses; address bits 1:0
are ignored. Reserved bits read 0. Writes honour ``axi_wstrb`` per byte
(``SEQ_COMMAND`` start needs byte 3, the counters clear on any write). Every
AXI input is registered at the port. The slave accepts a write two cfg_clk
cycles after address and data are both valid, raising ``axi_awready`` and
``axi_wready`` together for one cycle, and a read two cycles after
``axi_arvalid``. The response follows in the next cycle and is held until
``axi_bready`` or ``axi_rready``. No new write (or read) is accepted while its
response is pending. Such a transfer is accepted two cycles after that
response's handshake, or two cycles after its valid, whichever is later, so a
transfer takes four cfg_clk cycles with the ready inputs high. Status from the channels reaches the registers two core cycles
after the partition's output register changes. Reads and writes
are independent and can be accepted in the same cycle. An address outside the
map answers SLVERR (``2'b10``) with read data 0, and a write to a read-only
field is ignored with OKAY.

Global registers:

========  ===============  ======  ======================================================================
Address   Name             Access  Fields
========  ===============  ======  ======================================================================
0x000     ``ID``           RO      32'h4C52_4101
0x004     ``SCRATCH``      RW      [31:0], reset 0
0x008     ``STATUS``       W1C     [0] ``phase_error``: a ``phase_ref`` pulse out of step with the dividers
0x010     ``SEQ_COMMAND``  RW      [7:0] lanes to retune, [9:8] channel, [31] start (reads 0). A sweep
                                   keeps the lanes and channel of its start, and a write without start
                                   changes only what the next start takes
0x014     ``SEQ_STATUS``   RO/W1C  [0] busy, [3:1] step, [6:4] lane, [9:8] channel, [16] timeout (W1C),
                                   [17] refused (W1C), [18] ignored (W1C)
0x018     ``SEQ_TIMEOUT``  RW      [23:0] time-out of each sequencer wait in cfg_clk cycles, reset 4096. A
                                   new value applies at once, also to a wait in progress
0x01C     ``SEQ_SETTLE``   RW      [15:0] cfg_clk cycles from a lane leaving both masks to ``pctl_req``, reset
                                   64. A new value applies at once, also to a wait in progress
========  ===============  ======  ======================================================================

Channel registers, at ``0x100 + 0x20*c``:

======  =================  ======  ==================================================================
Offset  Name               Access  Fields
======  =================  ======  ==================================================================
0x00    ``LANE_ENABLE``    RW      [7:0] lanes this end offers, reset 8'hFF by ``rst_n`` only
0x04    ``LINK_STATUS``    RO      [7:0] transmit mask, [15:8] receive mask, [16] transmitter running,
                                   [17] receiver aligned, [18] far end aligned
0x08    ``ERROR``          W1C     [0] receive error, [1] RX buffer overflow
0x0C    ``DROPPED_FLITS``  RO/WC   [31:0] flits dropped at a full RX buffer, saturating; a write clears it
0x10    ``DROPPED_WORDS``  RO/WC   [31:0] data words dropped by the receiver, saturating; a write clears it
0x14    ``CONTROL``        WO      [0] retrain the link (a one-cycle pulse), reads 0
======  =================  ======  ==================================================================

The sequencer steps in ``SEQ_STATUS[3:1]`` are 0 idle, 1 drain, 2 request,
3 release, 4 readmit. A channel's lane request is ``LANE_ENABLE`` with the
lane under retune cleared. Busy falls on the cfg_clk edge that sets the
timeout or refused bit of a failed sweep, so no read shows such a sweep
finished without its bit.

A write of 1 to ``CONTROL[0]`` sends the channel's transmitter into training,
from running or from training alike. The low PHY word of its first training
marker is launched on every lane of the marker's mask and of the transmit
mask by the core_clk edge 5 core cycles (10 lane cycles) after the cfg_clk
edge that completes the write's address and data handshake. A retrain during
training restarts the training interval there.

A write to ``LANE_ENABLE`` that changes the channel's lane request is one core
cycle faster. While the transmitter runs, with no idle tail in progress and
the far end not in training, the low PHY word of the change marker that the
write starts is launched on every lane of the marker by the core_clk edge 4
core cycles (8 lane cycles) after the cfg_clk edge that completes the write's
address and data handshake. The lane request passes the top's register at the
partition and the partition's edge register, and the marker then takes the
lane word register and the TX gearbox, one core cycle each. A retrain spends
one more cycle leaving running before its training marker. Lanes that the
write adds join in that marker, and lanes that it removes drain in it. In any
other state the change waits until the transmitter may send one.

Where requests meet
-------------------

=======================================================  =====================================================
Case                                                     Outcome
=======================================================  =====================================================
AXI read and write of one register accepted together     the read returns the value before the write
hardware sets a W1C bit as software clears it            the bit stays set
a counter increments as software clears it               the counter reads 1 afterwards
``SEQ_COMMAND`` start while the sequencer is busy        ignored; ``SEQ_STATUS.ignored`` is set
``SEQ_COMMAND`` start while the channel's link is down   refused; ``SEQ_STATUS.refused`` is set. The link is
                                                         up while its transmitter runs and its receiver is
                                                         aligned (``LINK_STATUS`` bits 16 and 17), even if the
                                                         far end is still training
``SEQ_COMMAND`` start with no lanes, link up             does nothing; no flag is set
a commanded lane that is not in both masks               refused; the sweep stops
a drain that would leave either mask empty               refused; the sweep stops
``LANE_ENABLE`` written during a retune of that channel  takes effect at once; the retuned lane stays out
                                                         until its readmit step. If the write cleared that
                                                         lane, its readmit step ends at once without a flag
                                                         and the lane stays out
a far-end change while a local change is in its tail     the local change finishes first; the far one follows
in training, a request sharing no lane with the far one  the training markers keep the transmit mask
a credit returned in the cycle in which a flit is sent   both count; the credit count is unchanged
RX buffer full with a read in the same cycle             the read frees a slot first, so the flit is written
``cfg_rst_n`` during a retune                            ``pctl_req`` falls on the first cfg_clk edge that
                                                         sees the reset; a lane whose request had risen is
                                                         readmitted once ``pctl_ack`` has risen and fallen,
                                                         a lane not yet requested at once
``cfg_rst_n`` with a lane disabled in ``LANE_ENABLE``      the register keeps its value and the lane stays out
``rst_n`` during traffic                                 ``d2d_ready`` and the credit and valid outputs fall
                                                         at once; both credit counts restart when ready rises
=======================================================  =====================================================

Partition ports
---------------

``lra_channel`` has these ports. All of them except the PHY and scan ports are
registered at the partition edge on the clock given.

===================  ===  =====  =========  =====  ================================================
Port                 Dir  Width  Clock      Edge   Function
===================  ===  =====  =========  =====  ================================================
``lane_clk``         in   1                 North  clock (scan_clk in shift mode)
``lane_rst_n``       in   1      lane_clk   North  synchronous reset of the lane domain
``core_rst_n``       in   1      core_clk   North  synchronous reset of the core domain
``div_hold``         in   1      lane_clk   North  holds the core divider; the phase at the boundary
``scan_en``          in   1      static     North  scan shift enable
``scan_in``          in   12     scan_clk   North  chain inputs
``scan_out``         out  12     scan_clk   North  chain outputs
``phy_rx_data``      in   256    lane_clk   South  lane l at bits 32*l+31 : 32*l
``phy_tx_data``      out  256    lane_clk   South  as ``phy_rx_data``
``tx_flit``          in   512    core_clk   North  TX flit
``tx_valid``         in   1      core_clk   North  TX flit valid
``tx_credit``        out  1      core_clk   North  one pulse per flit leaving the TX FIFO
``rx_flit``          out  512    core_clk   North  RX flit
``rx_valid``         out  1      core_clk   North  RX flit valid
``lane_request``     in   8      core_clk   North  lanes this end wants up
``retrain``          in   1      core_clk   North  one-cycle pulse: return to training
``tx_mask``          out  8      core_clk   North  current transmit mask
``rx_mask``          out  8      core_clk   North  current receive mask
``tx_run``           out  1      core_clk   North  transmitter out of training
``rx_aligned``       out  1      core_clk   North  receiver aligned
``far_aligned``      out  1      core_clk   North  far receiver aligned, from the last training marker
``rx_error``         out  1      core_clk   North  one-cycle pulse per receive error
``dropped_words``    out  4      core_clk   North  data words dropped by the receiver in this cycle
===================  ===  =====  =========  =====  ================================================
