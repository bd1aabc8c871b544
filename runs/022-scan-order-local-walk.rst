Run 022: tree-ordered scan chains with a local walk
===================================================

The second attempt, on the same stages as run 021. The walk still goes
depth first through the clock tree, so that flops of one leaf net and
leaves of one tree cell follow each other, but each next branch is the one
nearest to where the walk stands (by its bounding box). Among leaf nets
below one tree cell, only those within ``SCAN_LEAF_TOLERANCE`` (3 ps, about
the spread of one leaf's own flops) of the latest one left may come next, so
that no hop between two leaves goes to a leaf more than 3 ps later. The
flops of a leaf net are taken nearest first and the path is then shortened
by reversing stretches of it (2-opt). The flow ran from the floorplan to the
ECO stage in a build folder of its own (placement and tree equal byte for
byte to run 021's), 8 threads; timing and power as in run 021.

Before and after
----------------

=====================================  =================  =================
figure                                 release 1.0.1      run 022
                                       (run 017 build)
=====================================  =================  =================
hold buffers, scan hops                9,449              110
hold buffers, SRAM inputs              650                638
hold buffers, ports                    37                 30
hold buffers, functional               2,556              2,992
hold buffers, all                      12,692             3,770
hold-buffer area                       815.6 um2, 5.44%   260.5 um2, 1.80%
standard-cell area                     14,984.4 um2       14,442.9 um2
setup, func at SS (sign-off)           +23.0 ps           +27.4 ps
hold, func and shift at FF (sign-off)  +3.7 ps            +4.0 ps
shift setup at SS (sign-off)           +556.7 ps          +559.2 ps
routed wire                            786,289 um         790,461 um
scan hops, Manhattan length            62,454 um          55,613 um
scan hops over 50 um                   40                 82
power at TT, workload (sign-off)       225.09 mW          225.08 mW
standard cells in it                   31.89 mW (14.2%)   31.88 mW (14.2%)
clock spread ``clk``, SRAMs counted    53.8 ps            54.1 ps (flow),
                                                          53.9 ps (clock
                                                          report)
=====================================  =================  =================

Of the 19,551 scan hops, 18,786 join two flops of one leaf net, 429 two
leaves of one gate and 336 two gates; 110 hops need a buffer. The chains
hold 1,630 or 1,631 flops each.

What it decided
---------------

This is the order of release 1.1. The scan hops are 11% shorter than
placement's snake, and the hold-buffer share is 1.80% against the target
of under 3%. Hold at FF is +4.0 ps, above release 1.0.1's +3.7 ps with only
0.3 ps to spare: the worst hold paths are functional ones, which this job
did not change. Power fell by 0.01 mW, which is the target (it must not
rise) and no more: the buffers that left sat on SI pins and switched little
(0.17 mW for all 12,692 before, 0.09 mW for the 3,770 now), and the routed
wire grew by 4,172 um although the scan hops shrank, which was not traced
to its nets.

The stitch stage's own guards on bad inputs
-------------------------------------------

The stage stops with an error when what placement left does not fit the
walk. Each guard below was seen to stop it once, on run 022's saved tree
with a damaged copy of placement's chain file:

=================================================  ==========================================================
bad input                                          stage's message
=================================================  ==========================================================
the chain file without chain 11                    ``stitch: placement wrote 11 chains, not 12``
the chain file without the lockup latch's line     ``stitch: chain 11 changes clock without a lockup latch``
=================================================  ==========================================================

``scripts/hold_classes.tcl`` given a chain file that does not exist stopped
with ``hold_classes: FAIL, missing input '/nonexistent'`` (exit 1).

Record
------

Since the layout changed, ``signoff run signoff/datca_cim.toml -j 6 --only
bench,placement,routing,power,slack,exceptions,goals --record`` ran on this
build (40 minutes). The seven checks passed, and the run wrote their 16
figures to ``runs/signoff.csv``: among them cell area 14,443 um2, wire
790,462 um, power 225.08 mW, setup +27.36 ps and hold +4.00 ps. The other
figures kept their values. A separate run of the slack, power, clocks,
electrical, parasitics and corners checks had passed all six.
