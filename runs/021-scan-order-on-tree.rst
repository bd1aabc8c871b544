Run 021: scan chains ordered on the clock tree, leaves by arrival
=================================================================

The first attempt at the cause that run 020 found. The clock tree stage now
saves the tree before any timing repair; a new stitch stage reads it,
keeps each chain's end flops, ports, lockup latch and scan_out gate, and
orders the flops between the ends by a depth-first walk of the clock tree;
setup and hold repair follow in a repair stage of their own. In this first
version the walk took the branches below each tree cell in decreasing order
of clock arrival (SS, late), at every level of the tree, and the flops of a
leaf net nearest first. The flow ran from placement (unchanged, equal byte
for byte) to the routed and ECO stages in a build folder of its own, on
commit 47e0e8f with the new stage scripts, 8 threads. The timing and power
figures are the sign-off command's, run with ``--only
slack,power,clocks,electrical,parasitics,corners``, which passed all six.

Its first run put the lockup latch next to the first AXI flop, far from the
leaf net whose clock it takes, and a clock pin landed at 479 ps; the latch
now stands next to the flop that it follows, and the figures below are of
that corrected run.

Before and after
----------------

=====================================  =================  =================
figure                                 release 1.0.1      run 021
                                       (run 017 build)
=====================================  =================  =================
hold buffers, scan hops                9,449              93
hold buffers, SRAM inputs              650                647
hold buffers, ports                    37                 33
hold buffers, functional               2,556              3,019
hold buffers, all                      12,692             3,792
hold-buffer area                       815.6 um2, 5.44%   261.9 um2, 1.81%
standard-cell area                     14,984.4 um2       14,456.3 um2
setup, func at SS (sign-off)           +23.0 ps           +23.8 ps
hold, func and shift at FF (sign-off)  +3.7 ps            +6.7 ps
shift setup at SS (sign-off)           +556.7 ps          +556.4 ps
routed wire                            786,289 um         798,955 um
scan hops, Manhattan length            62,454 um          64,845 um
scan hops over 50 um                   40                 114
power at TT, workload (sign-off)       225.09 mW          225.15 mW
standard cells in it                   31.89 mW (14.2%)   31.95 mW (14.2%)
clock spread ``clk``, SRAMs counted    53.8 ps            52.9 ps
=====================================  =================  =================

The hold-buffer counts are ``scripts/hold_classes.tcl`` on each routed
database; the power split is the sum of the power check's instance table,
to which the check adds the SRAMs' stated 45.6 mW.

At the repair stage the flow counted 2,448 hold buffers (1.27%) where the
old clock tree stage had 7,618, and routing added the rest in both flows.
Of the 19,551 scan hops, 18,786 now join two flops of one leaf net, 431 two
leaves of one gate and 334 two gates; 93 hops need a buffer. The functional
class grew by 463. A buffer that drove an SI pin and a functional pin
counted as a scan hop in run 020, which may account for part of that; it
was not examined further.

What it decided
---------------

Ordering the chains on the tree removes the scan-hop buffers: the target of
under 3% is met with room, and hold at FF rose. But power rose by 0.06 mW,
because the walk sorted whole branches by arrival and so crossed the die
between them: the scan hops grew by 2,391 um, and the routed wire by
12,666 um. The next run keeps the tree order and makes the walk local.
