Run 032: release 1.3, spare cells, signed off and recorded
==========================================================

Release 1.2 rebuilt from an empty build folder at commit 18f2bbf with
``make eco-handoff handoff THREADS=8``: both final DEFs kept their SHA-256
(release 1.1 ``2738b1cf...28a7``, release 1.2 ``e1458447...7e3486``). The spare
stage then ran on release 1.2's final database (``make spare-handoff
THREADS=8``), and ``signoff run signoff/datca_cim_spare.toml -j 8 --record``
took 29 minutes at commit 79a9cdd and gave **SIGNOFF PASS**: 29 passed, with
antenna, rebuilt, levels and faults not applicable, and ``record`` writing
the configuration's 18 rows into ``runs/signoff.csv``.

Placement of the groups
-----------------------

The plan chose 80 centers to bring every one of the 19,602 registers within
24 um of a center, and 10 more where registers are densest, up to 1.5% of
the cell area: 90 groups of 23 cells. The stage took the fill out, put each
group's cells at its center in three rows, and legalized them with every
start cell locked. Legalization moved 45 cells over up to 12 rows, the
farthest by 6.5 um::

   [WARNING DPL-9537] On the routed layout 45 cell(s) moved over 12 rows,
   spare_g086_sdfh_0 by 6.5 um, since no place was free nearer.

Only the 90 tie nets were routed, incrementally, with no overflow and no
router DRC, and the fill went back in.

The first stage run named each tie net as its tie cell, and the hand-off's
read-back of the SPEF then took ``spare_g048_tie:7`` for a pin of the
instance (79,312 warnings, ``check_handoff: FAIL``). The nets are now named
``spare_gNNN_low``. The clock report first failed on the 90 spare registers
as sinks with no clock; it now counts registers whose clock is on a spare
tie net apart, and passes with 90 of them.

Targets
-------

=========================================  ===============  ==================
target                                     limit            release 1.3
=========================================  ===============  ==================
spare cells, of the standard-cell area     1.0% to 2.0%     1.518%
                                                            (223.07 of
                                                            14,694.48 um2)
register to a complete group               at most 30 um    27.05 um worst
hold buffers, of the standard-cell area    under 3%         1.77%
power at TT, workload                      within 0.5 mW    225.09 mW, release
                                           of release 1.2   1.2 225.09 mW
                                                            (run 028)
=========================================  ===============  ==================

The first two are ``make spare-check``; the worst register is an output
queue entry flop, 27.05 um from the farthest cell of ``spare_g030``. The
power figure is sign-off's. The comparison script (``make
spare-power-check``) needs both configurations' reports in one build folder,
and this build had only release 1.3's, so the figures above are compared by
reading run 028's record. Each script was seen to fail on a bad input:
release 1.2's DEF (no groups), a copy with 20 groups moved to one corner
(2,426 registers beyond 30 um), a copy with one cell of a group removed or
with one spare input off its tie (148 beyond 30 um), and two reports 0.8 mW
apart with edited figures.

Release 1.2 and release 1.3
---------------------------

===================================  ====================  ====================
figure                               release 1.2 (run 028)  release 1.3 (this run)
===================================  ====================  ====================
setup at SS, func (sign-off)         +21.1 ps               +21.1 ps
hold at FF, func and shift           +4.0 ps (3.96)         +4.0 ps (3.96)
sign-off clock skew                  34.3 ps                34.3 ps
``clk`` insertion (clock report)     292.1 to 346.0 ps      292.1 to 346.0 ps
``axi_clk`` insertion                337.3 to 344.1 ps      337.3 to 344.1 ps
hold buffers (clock report)          3,768, 1.80%           3,768, 1.77%
standard-cell area                   14,471 um2             14,694 um2
routed wire                          797,965 um             799,089 um
power at TT, workload                225.09 mW              225.09 mW
IR drop, VDD                         1.28%                  1.28%
===================================  ====================  ====================

The hold-buffer share fell only because the spares add to the cell area.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 180 changes
           note: logic: frozen.except allows 90 changes
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  crossings    3 of 3 items passed
   SIGNOFF PASS datca_cim_spare: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The frozen figures: 2,070 cells added, none removed, resized or moved, and
134 nets rerouted, the 90 tie nets and 44 others whose wires the router
changed. The clock tree's 180 allowed changes are the 90 spare registers and
90 spare clock gates, whose clock pins are tied, and the logic's 90 are the
spare registers.
