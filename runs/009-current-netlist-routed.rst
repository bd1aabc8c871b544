Run 009: current netlist routed to GDS
======================================

``make gds`` at commit e5f64e4 synthesized the RTL of commit d17f32c with
the 60 ps margin of commit 3a2a89c (76,863 cells, as in run 005) and took it
through every layout stage and the GDS stream in about 7 minutes with 8
threads: synthesis, floorplan and power grid under
10 s, placement about 60 s, clock tree 90 s, routing 60 s, ECO 40 s and
the stream 2.5 minutes. Figures are at SS for setup and insertion (late
arrival with the 5% derate) and at FF for hold, with the routed parasitics
read back from the SPEF.

The first full run on this netlist stopped at global routing with one gcell
edge over its reduced capacity beside an SRAM pin edge::

   violation type: Horizontal congestion
     srcs: net:u_pilot_store._1268_ net:u_pilot_store._1332_
     comment: capacity:1 usage:2 congestion:1

The tracks there were free: the gcells along the SRAM pin edges hold one or
two tracks, and any layer reserve rounds them down. With no reserve the
stage reports no overflow and the router finishes with no markers. Setup
repair had also taken the buffer off ``rst_n``, and ``scan_en`` drove a flop
directly; placement now gives every port a buffer and keeps it.

==========================  =============  =============
figure                      place          route
==========================  =============  =============
WNS setup, SS               +27.4 (ideal)  +8.3
TNS setup, SS               0              0
worst hold, FF              -7.2 (ideal)   +5.8
global route overflow                      0
router markers                             0
cell area (um2)             48,256         49,132
hold buffers, cell area                    5.3%
SLVT share                  9.4%           8.7%
clk flops (ps)                             305-347
clk SRAM pins (ps)                         293-327
clk spread with SRAMs                      54
axi_clk mean / clk mean                    338 / 329
==========================  =============  =============

The ECO stage found nothing to repair (setup +8.3 ps, hold +5.8 ps) and
wrote the routed design unchanged to ``build/flow/eco``.

``signoff run signoff/datca_cim.toml --only slack,electrical,clocks`` on the
routed DEF passed ``electrical`` (13 of 13, every port now buffered) and
``slack`` (36 of 36) in about 16 minutes. Its own extraction gave setup
+13.8 ps at SS and hold +2.6 ps at FF (+12.0 ps at TT), against the flow's
+8.3 and +5.8 ps. The ``clocks`` group passed all 16 items after another
22 minutes (39 minutes in all), with these figures::

   clock_arrival_clk_func_SS_ns      0.309
   clock_arrival_axi_clk_func_SS_ns  0.317
   clock_skew_ns                     0.034
   port_skew_ns                      0.015
   clock_slew_ps                     31.7

Not run here: the other sign-off groups, among them DRC and LVS on the
streamed GDS, the power grid and IR drop.

