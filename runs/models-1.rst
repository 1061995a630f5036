Timing-model misses on route-5
==============================

``make check-models`` on the route-5 layouts passes 315 port groups and fails
15 over both levels and three corners. We traced each failing group with the
timer on the same databases, in the model-writing session of
``flow/views.tcl`` and in the check's own session, with the scripts of commit
4e105e0. The partition's SS model, written again from the route-5 database,
is the same file byte for byte as the one in the views, so the misses are
not stale files.

Outputs that share a net with another output
--------------------------------------------

In nine of the partition's twelve scan chains the last flop also drives a
functional output (``rx_valid`` and ``rx_flit`` bits 8, 63, 195, 255, 311,
388, 448 and 501). Scan stitching joins ``scan_out`` to that flop's output
net, and the clock-tree stage then puts the port buffer of ``scan_out`` on
the whole net, so the output's inverter ends up behind it, on the
``scan_out`` net. At the top, ``axi_wready`` is buffered from the net of
``axi_awready`` in the same way. The delay of each of these outputs therefore
grows with the load on the other port.

A Liberty arc can follow only the load on its own pin. The model writer
marks such pairs with ``same_signal`` and takes the other port at its
driver's load limit, 184.32 fF for the BUFx4, in the late arcs and unloaded
in the early ones. The check loads every output with the constraints' 4 fF.
Timed with 184.32 fF on the other port, the layouts give the models' late
figures at every corner:

=============================  ======  ================  ===================  ================
Output (rise / fall, ps)       Corner  Model, late       Timer, other 4 fF    Timer, other 184
=============================  ======  ================  ===================  ================
``rx_valid``                   SS      555.4 / 593.7     333.8 / 328.4        551.2 / 590.3
``rx_valid``                   TT      397.5 / 403.2     242.7 / 241.5        394.4 / 401.5
``rx_valid``                   FF      303.2 / 299.3     191.8 / 192.2        301.4 / 298.6
``axi_wready``                 SS      1015.1 / 960.9    738.4 / 731.5        1014.9 / 960.8
``axi_wready``                 TT      712.8 / 700.5     544.5 / 542.0        712.8 / 700.5
``axi_wready``                 FF      547.4 / 548.8     434.7 / 433.8        547.3 / 548.7
=============================  ======  ================  ===================  ================

The eight ``rx_flit`` bits agree in the same way, within 3.8 ps at every
corner, and the early arcs of all ten outputs agree within 7 ps with the
other port unloaded.

The divided clock plays no part. The timer of the model-writing session
traces core_clk through the clock gate's CLK to GCLK arc (46.4 ps at GCLK at
SS), the kit's clock gate has no arc from ENA to GCLK, and it reports
``rx_valid`` at 333.8 ps, the check's figure. The other 504 ``rx_flit`` bits
leave registers on the same tree and agree within 0.5 ps.

Reset setup arcs
----------------

The setup arcs of ``rst_n`` and ``cfg_rst_n`` at the top are the recovery
checks of the first synchronizer stages, which the constraints time as a max
delay from the pin with the clock latency ignored::

   Delay   Time   Description
    38.2   38.2 ^ port_buffer8751/Y (BUFx4_ASAP7_75t_L)
    10.8   49.0 ^ u_reset_ctrl.u_lane_reset_sync.chain[2]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
   888.9  888.9   max_delay
    21.8  910.7   library recovery time
          861.7   slack (MET)

The model writer ignores the exception and writes the plain recovery arc
against ``lane_clk``, with the synchronizers' clock latency in it (-384.3 ps
for ``rst_n`` at SS against the check's 27.2 ps). No Liberty construct holds a
max delay that ignores clock latency. The section on timing views of the
integration notes now gives the figures and says how the chiplet times the
release.

What we tried
-------------

We looked for a setting of the model-writing session that bounds the load
assumed on the other port. ``set_load`` and ``set_max_capacitance`` on the
ports or on their drivers change nothing in the model. A
``set_max_capacitance`` on the whole design does, but it also becomes the
limit of every output pin in the model. The last column counts the
partition's pins in the route-5 top whose load is above that limit (3,224
pins in all, the largest 22.1 fF on ``scan_out``):

==================================  ==============================  ===============  ============================
Limit in the model session          Partition at SS, worst late     Top at SS        Partition pins over it, top
==================================  ==============================  ===============  ============================
none (driver limit, 184.32 fF)      +265.3 ps, 40 pass, 2 fail      65 pass, 3 fail  0
23.04 fF                            +36.3 ps, 40 pass, 2 fail       not run          0
10 fF                               +14.0 ps, 40 pass, 2 fail       not run          375
4 fF                                +1.9 ps, 42 pass                66 pass, 2 fail  2,619
==================================  ==============================  ===============  ============================

Only a limit near the constraints' 4 fF clears the check, and the route-5
top already loads most partition pins above it, so the models would state a
limit that their own top breaks. We left the models as they are. The two
failures left at the top with 4 fF are the reset arcs. A limit in the
constraints should act in the same way, but it was not tried, since the
constraints are the sign-off's. The misses at these outputs go away only in
a new layout in which ``scan_out`` gets a buffer of its own on a branch of
the chain end's net, so that no output is driven through another output's
net. That needs a layout run and was not tried.

Not checked: the hand-off models (written by ``flow/handoff.tcl`` with the
same steps, not present in this build), the shift-mode models, and the
design-wide limits at TT and FF.
