Run 002: first placement
========================

The synthesized netlist of run 001 went through floorplan, power grid, scan
swap, timing-driven global placement, scan stitching, design repair and
detailed placement, with no setup repair. Timing is at SS with estimated wire
parasitics and ideal clocks.

========================  ===========
figure                    value
========================  ===========
core                      338.7 x 211.7 um (1.6:1)
utilization               63.0% at the floorplan, 66.2% placed
scan flops                19,055 in 12 chains of 1,587 or 1,588
WNS / TNS setup           -77.7 ps / -1,566 ps
worst hold (ideal)        +7.1 ps
========================  ===========

The worst endpoints were the neighbor sum in weighting and a 16 x 8 product
in a lane::

   u_weighting.s6_interference[16]  ... 629.47  707.16  -77.69 (VIOLATED)
   u_delay_estimator.lane[4].u_cmac_lane.ic_low[13] ... 627.14  683.70  -56.56 (VIOLATED)

The weighting sum was written as ten sequential additions, which synthesis
built as a ripple of full adders about 20 deep. The scan flop that replaces
each plain flop after the floorplan has a clock-to-output of about 115 ps,
which synthesis never saw. Runs 003 and 004 try a synthesis margin for the
second cause; the first goes back to the RTL. An earlier try of the same
netlist on a core 1% larger gave -8.7 ps, so single placement figures move by
tens of picoseconds and are compared with care.
