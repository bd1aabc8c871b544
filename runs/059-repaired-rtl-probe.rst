Run 059: the repaired sequencer and buffer, laid out as a probe
===============================================================

Release 3.0's RTL lost or mislabelled demapper elements in three legal
cases and dropped mitigation for whole CRS symbols in two more. The buffer
wrote beats that belonged to no segment (after a core reset), the
16-entry segment queue dropped a segment when full and merged its beats
into the one before, records retired only from the head of the table and
only once weighting had read their segments, and a symbol that found the
table full was judged again at its second carrier. Commit 1b1183d repairs
all four: beats outside a carrier symbol are dropped, a first beat waits
with ``eq_ready`` low while 16 segments are in use, a record retires once
it is passed, estimated or skipped and its entries are released (any
slot, an age mask for the estimation order, ``invN`` and threshold kept per
segment), and a refused tag is remembered until a first tone of another
tag.

Before and after, on the top-level bench (both simulators):

================  =================================  ==============
case              release 3.0's RTL (v3.0)           repaired RTL
================  =================================  ==============
``seg_reset``     beat 120: first 0, c0 sym2 tone    pass
                  120, expected first 1, c1 tone 8
``seg_queue``     beat 32: first 0 with the tag of   pass
                  c1 sf1 sym8, expected first 1
``retire``        beat 2175 leaves with weight 255   pass
``table_full``    ``SKIPPED`` reads 4, expected 3    pass
the 11 others     pass                               pass
================  =================================  ==============

The layout ran in a separate work tree at 1b1183d with the release 3.0
settings and 8 threads. Synthesis gave 74,378 standard cells and 36 macros
(73,295 and 36 for release 3.0), 20,276 of them registers (19,614): the 16
segments now hold 40 bits of scale each. Flow reports, against release 3.0's run 053:

==========================  ==================  ==================
stage                       repaired (059)      release 3.0 (053)
==========================  ==================  ==================
placement, setup estimate   +30.0 ps            +27.6 ps
placement utilization       78%                 78%
final setup / hold          +20.7 / +6.7 ps     +17.8 / +9.0 ps
overflow, router markers    0, 0                0, 0
hold buffers                4,858, 2.30%        5,167, 2.41%
==========================  ==================  ==================

A preview sign-off, ``--only slack,electrical,clocks`` on 6 threads, passed
all three groups (36, 13 and 16 items) with setup +24.8 ps and hold +2.9 ps.
Its clock check took 25 minutes beside another timing run. No other group
ran, so this run decided only that the repaired RTL fits the compact outline
with timing met. The layout that counts is run 061's, with the constraint
repairs of run 060.

The four cases ran as runs of their own here. Run 061 joined them into two
runs, ``segments`` and ``records``, because the sign-off command allows
twelve bench runs and fourteen failed its design check.
