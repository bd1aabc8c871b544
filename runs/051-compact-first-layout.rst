Run 051: first layout of release 3.0
====================================

The rolled-in netlist (73,295 cells, 11,752 um2 of standard cells at the
floorplan, 19.3% SLVT after synthesis) was laid out in the compact outline
through the last repair, with the flow of commit b416010 before its last
repair kept a hold margin (``ECO_HOLD_MARGIN`` then 0). The spare plan first
failed: "5 registers lie out of
reach of every free point". Candidate centers lay on a 5 um grid, which can
miss a channel whose free width is 4.64 um once the plan's 2 um margin
around each macro is taken off, so registers deep in a long channel had no
candidate within 24 um. The grid is now 2.5 um, and the plan chose 89
groups (88 for cover).

==============================  ====================  =====================
stage (flow's extraction)       setup / hold          notes
==============================  ====================  =====================
placement                       +27.6 / -9.0 ps       before the tree
global route, after repair      +20.4 / +5.4 ps       no overflow
routed                          +17.8 / +0.9 ps       router violations 0
==============================  ====================  =====================

Congestion after routing, as a share of the tracks in 20 um bins
(``scripts/wire_density.py``):

==================  ===================  ==================
                    release 2.0 (040)    compact (051)
==================  ===================  ==================
horizontal, worst   23.9%                25.1%
vertical, worst     44.4%                39.7%
90th percentile     15.5% / 17.7%        16.0% / 18.7%
==================  ===================  ==================

The worst vertical bin in both is the power map's channel. The worst setup
paths are the estimator's CMAC lanes and weighting's ``s1_scale``, with
about 18 ps to spare. Hold is the weak side: the five tightest endpoints are
pilot store ``wd_in`` pins, the tightest +0.9 ps, which the last repair at a
margin of 0 leaves alone. Release 2.0's sign-off read hold 2.2 ps below the
flow's, so this layout would likely have failed hold at sign-off. The
insertion of ``clk`` is 288.6 to 332.1 ps with a spread of 43.5 ps, SRAMs
included.
