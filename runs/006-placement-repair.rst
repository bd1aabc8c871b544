Run 006: setup repair at placement
==================================

The netlist of run 001 (commit 34992b8) was placed with the scripts of commit
36ad7d0, which load SS and FF as two corners and add a setup repair after
detailed placement, with placement wires and M5 clock wire estimates. Clocks
are still ideal, so the hold figure only shows the short paths that the clock
tree will have to cover.

The first try let the repair swap thresholds. It met setup with 27 ps to spare
for 60 um2 of area, but it moved about 10,000 cells to SLVT::

   Resized 29054 instances: 5417 up, 0 up match, 2747 down, 20890 VT

SLVT then stood at 29.6% of the cells, over the 25% limit, and later stages
add more. With ``-skip_vt_swap`` the repair sizes and buffers within each
threshold and still closes setup.

=======================  =========  ========  =========
figure                   no repair  Vt swaps  within Vt
=======================  =========  ========  =========
WNS setup, SS            -65.7      +26.9     +21.7
TNS setup, SS            -1,998     0         0
worst hold, FF (ideal)   +7.0 (SS)  -7.0      -7.3
cell area (um2)          47,432     47,492    47,659
SLVT share               17.4%      29.6%     17.7%
=======================  =========  ========  =========

The repair is kept with ``-skip_vt_swap`` in every later stage too. The repair
also put pairs of inverters on some scan chain hops, which the floorplan check
could not follow and reported as broken chains; the check now follows
inverters as well as buffers, and all 12 chains trace through (1,576 to 1,577
flops).
