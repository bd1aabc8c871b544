Run 020: where the hold buffers of release 1.0.1 sit
====================================================

The first run of release 1.1. ``scripts/hold_classes.tcl`` (``make
hold-classes``) read the routed database of release 1.0.1, the build of run
017 that run 019 signed off, with its extracted SPEF and the chain file that
placement wrote, at FF alone. It classes each of the 12,692 hold buffers by
the pins that its chain of hold buffers drives and the pin that drives the
chain, and measures each scan hop's clock. The script ran at commit 47e0e8f
plus its own file; the layout is that of run 017.

Hold buffers by class
---------------------

==========================  =======  ========  ==================
class                       buffers  um2       share of cell area
==========================  =======  ========  ==================
scan hop, same leaf net           0       0.0  0.00%
scan hop, same clock gate        17       1.1  0.01%
scan hop, other gate          9,432     586.2  3.91%
SRAM input                      650      46.7  0.31%
SRAM output                       0       0.0  0.00%
port                             37       2.9  0.02%
functional                    2,556     178.7  1.19%
all                          12,692     815.6  5.44%
==========================  =======  ========  ==================

The standard-cell area is 14,984.4 um2. Scan hops hold 9,449 buffers, 74% of
them. The SRAM class is the SRAMs' inputs (write data, address, enables),
whose model wants about 50 ps of hold; no hold buffer sits behind an SRAM
output.

Scan hops
---------

The 19,551 hops between two scan flops (the hop into and out of the lockup
latch left out), by where the two flops hang on the clock tree. Skew is the
capture flop's clock arrival less the launch flop's, both late arrivals at
FF, in ps:

=====================  ======  ===========  =======  ========  ======  =======
two flops on           hops    with buffer  buffers  skew p1   median  skew p99
=====================  ======  ===========  =======  ========  ======  =======
one leaf net            6,474            0        0      -1.6    0.0      1.6
one gate, two leaves    1,148           15       17      -3.2    0.0      3.7
different gates        11,929        7,949    9,432     -11.1    0.0     11.0
=====================  ======  ===========  =======  ========  ======  =======

The extremes are -3.4 to +3.2 ps on one leaf net, -8.6 to +8.0 ps under one
gate and -23.1 to +23.1 ps across gates. The layout has 743 leaf nets under
299 clock gates (the ungated flops counted as one gate), and placement's
snake order crosses a gate in 61% of its hops.

So the cause is confirmed, with one correction. The buffers sit on hops
between flops of different clock gates, and none on hops within a leaf net.
But the nominal skew between the two ends is not what needs them: 53% of the
cross-gate hops whose capture clock arrives *earlier* than the launch clock
got a buffer too, against 80% of those where it arrives later. What the two
ends do not share is their clock path below the point where they part, and
the timer's on-chip variation is charged on that part of both paths, since
its pessimism credit covers only the shared part. With a clock-to-QN of about
30 ps, 8 ps of uncertainty and 5 to 6 ps of hold time, a hop whose clock
paths part near the root has no margin left. A hop between two flops of one
leaf, whose clocks part only at the leaf net, never needed a buffer.

Worst paths before repair
-------------------------

In a copy of the layout in memory, every hold buffer was taken out and the
wires were estimated from placement. The remover refused 27 buffers, all
next to ports, so the port class's paths still hold them. Worst hold slack
at FF by class, among the end points that had hold buffers:

==========================  =====================================================  =========
class                       end point                                              slack, ps
==========================  =====================================================  =========
scan hop, same clock gate   ``u_sequencer.open_slot[1]$_DFFE_PP_/SI``                  -3.95
                            ``u_pilot_extractor.pin_data[67]$_DFF_P_/SI``              -2.66
scan hop, other gate        ``u_power_map.channel[0].power[12]$_DFF_P_/SI``           -21.40
                            ``u_sequencer.est_count[3]$_DFF_P_/SI``                   -18.72
                            ``u_pilot_store.g_bank[10].read_pending$_DFF_P_/SI``      -18.39
SRAM input                  ``u_power_map.map[1].u_sram.u_ram/wd_in[7]``              -19.40
                            ``u_power_map.map[1].u_sram.u_ram/wd_in[13]``             -19.26
port (buffers left in)      ``u_axi_regs.read_held$_SDFF_PP0_/D`` from                +15.60
                            ``s_axi_arvalid``
functional                  ``u_pilot_extractor.pin_data[3]$_DFF_P_/D``               -41.08
                            ``u_axi_regs.write_addr[5]$_DFF_P_/D``                    -31.24
==========================  =====================================================  =========

The worst scan hop in one gate is ``u_sequencer.complete[1]`` to
``open_slot[1]``: 201.1 ps of launch clock, 29.8 ps from CLK to QN, 0.1 ps
of wire, against 230.9 ps of capture clock, 8.0 ps of uncertainty, 8.9 ps of
pessimism credit and 5.0 ps of hold time.

What follows
------------

The chains are ordered on the built tree instead (runs 021 and on): the
flops of one leaf net in a row, the leaves and branches of one tree cell in
a row, so that most hops part at the leaf and the few that cross gates part
low in the tree. The SRAM-input and functional buffers (3,206, 1.50% of
the cell area) are not this job's target and stay.

The script's tables (``hops.csv``, ``buffers.csv``, ``flops.csv``) and its
report are written beside the database and are not committed.
