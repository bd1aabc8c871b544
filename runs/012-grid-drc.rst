Run 012: power grid via stacks and the M6/V7 rules
===================================================

The first full sign-off (run 010) failed DRC on two rules, both at the
stacked vias that join the M5 straps to the M8 mesh::

   fail rule/M6.W.2: 332 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 45 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Cause
-----

The grid has no M6 or M7 straps, so the grid generator fills the
whole crossing of a 0.12 um M5 strap and a 1.6 um M8 strap with one column
of cuts. In the GDS at (72.31, 136.08) the stack has 20 cuts on V5 and V6
and 21 on V7. Its M6 pad is 0.054 um wide and 1.536 um tall, and M6 is a
horizontal layer whose height may not exceed 0.64 um. The M8-to-M7 via has
no M7 enclosure of its own, and its 21 cuts fill the full 1.592 um of its
M7 pad, so the end cuts have no enclosure above or below. The M7 of the
V6 array (20 cuts) is shorter and does not cover them. On the whole die the
sign-off deck gives 1,528 M6.W.2 markers, and the V7 rule shows up only in
the sign-off's windows, where a window edge drops the lower cuts of a stack.
Windows cut through the stacks in the same way gave the same two V7 markers
in each window.

Fix
---

``add_pdn_connect -max_rows 8`` on the M5-to-M8 connection, in the core
grid and the macro grid. Every stack now has 8 cuts on each of V5, V6 and
V7 in line, so the M6 pad is 0.6 um tall (not a multiple of 64 nm, which
M6.W.3 forbids) and the M7 of the V6 array encloses the V7 cuts by 11 nm at
both ends. Fewer cuts raise a stack's resistance from about 1.4 to 3.5 ohm
(per-cut values of the platform's RC file), so the M8 straps now come every
8.64 um per net instead of every 17.28. That doubles the stacks and halves
the M5 run between them. For one M5 strap the drop from M8 down to its
farthest point falls to about 40% of the old value. Over 17.28 um of
height, the stacks on one M5 strap now block 1.2 um of M6 tracks, against
1.5 um before. The M9 straps are unchanged.

Results
-------

``make gds FLOW=build/pdnfix THREADS=4`` rebuilt the same netlist (76,959
cells) with the new grid. The platform's KLayout deck was run on the whole
die with only its M5 to V9 sections, before (``build/flow/eco``) and after,
and on eight 18 x 11 um windows that cut through stacks at different
heights.

=============================  ==========  ==========
figure                         before      after
=============================  ==========  ==========
M6.W.2, whole die              1,528       0
M6.W.2, eight windows          6 each      0
V7.M7.EN.1, whole die          0           0
V7.M7.EN.1, eight windows      2 each      0
M5.S.5, whole die              1,242       1,260
V4.M5.AUX.2, whole die         80,742      80,742
V5.M6.AUX.2, whole die         21          13
V7.M8.AUX.2, whole die         21          37
WNS setup, SS (ps)             +28.4       +18.4
worst hold, FF (ps)            +1.9        +3.9
global route overflow          0           0
router markers                 0           0
cell area (um2)                49,113      49,035
hold buffers, cell area        5.24%       5.44%
=============================  ==========  ==========

M5.S.5 and the three AUX rules are broken by stock blocks too and are not
among the sign-off's failures. The V7.M8.AUX.2 markers are counted once
for each via master, and there are more masters now. ``check_power_grid``
reports every shape of VDD and VSS connected, at the grid stage and on the
final database.

Not checked
-----------

The sign-off was not run on this layout. Static IR drop is therefore not
measured (it did not run in run 010 either), and the estimate above covers
only the M5-to-M8 part of the path. The DRC sections below M5 were not run
on the new GDS, and the sign-off's own windows were not reproduced, only
approximated by the eight windows above.
