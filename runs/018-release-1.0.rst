Run 018: release 1.0
====================

Release 1.0 is the frozen design on the layout of run 017, rebuilt from a
clean clone. ``signoff run signoff/datca_cim.toml -j 8 --release`` ran every
check again on that build from the project's checkout at commit 658629c,
where the locked files can be compared. Its release bars allow nothing
open.

Verdict
-------

The run took 57 minutes. Its last lines::

   PASS  drc          3 of 3 items passed, 3408 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        4 of 5 items passed, 0 s
           error outline_aspect: this run measured no figure width_um; it has all_levels_cells, ... [open: the locked goal divides width_um by height_um, ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL datca_cim (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the pending row no longer turns the failing goal into an
open item, so the verdict is FAIL where run 017's was OPEN. The mutant draw
of this run left control mutants 96, 103 and 104 alive (17 of 20 caught),
all three among those that the verification plan shows to change nothing at
the ports.

Every check that passed in run 017 passed again with the same figures, and
``lock`` passed as well. The one open item was the locked ``outline_aspect``
goal of that time, whose formula named ``width_um`` and ``height_um``,
figures that the command does not measure (run 017). Because
``signoff/pending`` must be empty for a release, **release 1.0 is not signed
off**. The cause was a fault of the locked limits, not of the design or of
the command: the command measures what its documentation says, and the
locked goal named other figures.

Afterwards, the locked limits were corrected to ``die_width_um /
die_height_um`` with the same bounds, the row left ``signoff/pending``, and
release 1.0.1 of the same layout was signed off in run 019. The verdict
above is run 018's as it was run.

Hand-off views
--------------

``make handoff`` in run 017 wrote the views and read them back
(``scripts/check_handoff.py``). Each was then read once by hand in fresh
sessions, as the chip would, from the clean build's hand-off folder:

=============================  ==============================================  ============
view                           read by hand                                    result
=============================  ==============================================  ============
netlist, SPEF, SDC             OpenROAD with the kit's LEF and SS Liberty:     no warning;
                               ``datca_cim.v`` linked, ``datca_cim.spef`` and  setup +18.70,
                               ``func.sdc``, then ``shift.sdc``                hold +22.14
                                                                               ps (func, SS)
LEF abstract, Liberty          OpenROAD: the technology LEF,                   no warning;
                               ``datca_cim.lef`` and ``datca_cim_ss.lib``      macro 349.056
                               (then ``_ff.lib``) under a one-instance top     x 218.160 um,
                               wrapper, with propagated clocks                 556 LEF pins
ports                          netlist ports against LEF pins, both Liberty    554 each,
                               views and ``pin_order.csv``, by name and        equal
                               direction
GDS                            compared with the main build's GDS              equal but for
                                                                               time stamps
=============================  ==============================================  ============

Through the wrapper, ``clk`` to ``dm_data[0]`` takes 385.1 ps at SS and
245.6 ps at FF, and ``fft_valid`` needs 205.8 ps and 154.2 ps of hold from
the clock pin. So each corner's view carries its own delays, with the clock
insertion inside.

Not read by hand: ``datca_cim_physical.v`` (no LVS of the block against
it was run), ``scan_chains.txt`` (it is checked link by link by the scan
shift check), and the GDS in a layout viewer beyond the picture. The
views are not committed.

Changes since the last landing
------------------------------

The frozen RTL did not change. Two layout scripts did, each at a failing
test or an issue, and neither changed the layout (the final DEF of run 017
equals run 014's):

* ``flow/settings.tcl``: the supply-fault count catches the connectivity
  check's error on a broken grid and counts it (run 016).
* ``flow/handoff.tcl``: the hand-off constraints are written by the timer
  from the final layout, without the slow library's name in the drivers, so
  that they stand alone (run 016).

The limits file took the locked copy with the outline goals, and the
``limit_cells`` row left ``signoff/pending``.
