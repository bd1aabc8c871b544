Run 050: the compact floorplan tried on release 2.0's netlist
=============================================================

Before the bypass was rolled in, the compact outline (321.408 x 200.880 um,
8.64 um channels, a 4.32 um field gap) was tried on release 2.0's RTL
synthesized at 677.9 ps (73,116 cells), from the floorplan to detailed
routing, with the flow scripts that commit b416010 holds (last repair
without hold margin), in a folder outside the build. It judges the floorplan alone and is
no layout of the release.

The first placement stopped in setup repair: the cells fill 77.1% of the
core once macros, taps and scan flops count, over the 72% ceiling that
release 2.0's outline had. The ceiling became an outline setting (84% in the
compact outline, 72% in release 2.0's), and the run went on.

==============================  ===================  ====================
figure (flow's extraction)      release 2.0, 625 ps  compact, 677.9 ps
==============================  ===================  ====================
setup after the tree's repair   +6.4 ps              +3.4 ps
global route overflow           0                    0
setup / hold, routed            +7.3 / +6.1 ps       +22.4 / +6.9 ps
router violations               0                    0
hold buffers                    1.48%                2.06%
``clk`` insertion, spread       299.1 to 346.6 ps,   261.4 to 319.5 ps,
                                47.5 ps              58.1 ps
routed wire                     782,784 um           745,543 um
==============================  ===================  ====================

The floorplan routes without overflow or violation, and the lanes field is
56.6 um wide against 43.6 um in release 2.0, so the estimator spreads less
into the pilot store's channels. The spread of 58.1 ps is close to the 60 ps
limit: the SRAM leaves land 16 ps ahead of the earliest flop and a gated
branch of ``u_pilot_extractor`` (``ps_wr_data``, behind ``u_write_gate`` and
three buffer levels) lands 319 ps. With the rolled-in netlist the same tree
settings gave 43.5 ps (run 051), so nothing was changed for it, and the
clock report of every later layout is watched.
