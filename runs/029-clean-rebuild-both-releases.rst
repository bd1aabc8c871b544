Run 029: clean rebuild and sign-off of both releases
====================================================

A fresh clone of commit f189b90, beside the main checkout, with an empty
build folder, ran ``make signoff THREADS=8``. It rebuilt release 1.1 from
synthesis to its hand-off views, then the ECO's patched copy, synthesis,
plan, layout, GDS and hand-off views, and ran both configurations and both
sets of own checks. It took 69 minutes, with CI running beside it at 4
threads for the first 18.

The two final DEFs equal the ones signed off before, byte for byte:

=====================================  ====================================================================
layout                                 SHA-256
=====================================  ====================================================================
release 1.1 (``build/flow/eco``)       ``2738b1cf56cc79834b1aa35e3c0eaf5186127551e00cfd38d0721823ae1228a7``
release 1.2 (``build/patched/flow/eco``)  ``e145844743dab450d96d076b80d609cd6726552d707d64ee41ecfe2ded7e3486``
=====================================  ====================================================================

The first is run 023's; the second is run 028's, whose inputs the sign-off
report lists with that hash.

.. code-block:: text

   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS datca_cim_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   PASS  record       20 of 20 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 340 s

Every recorded figure of both configurations equals its row in
``runs/signoff.csv``. Release 1.1's own checks all passed. Of the ECO's,
five passed and the clock report failed before it measured anything:

.. code-block:: text

   Error: clock_report.tcl, 190 couldn't open
   "build/patched/flow/checks/clock_report.txt": no such file or directory
   ECO own checks failed: eco-clock-report

The target wrote into a folder that nothing made; in the main checkout it
had been made by hand during run 028, which hid the fault. Commit f72ad46
makes the folder, and ``make eco-own-checks`` then ran again in the same
clone and build at that commit, where all six passed in 2 minutes:

.. code-block:: text

   scan_shift: pass
   reset_xcheck: pass
   reset_xcheck: pass
   clk      all     19357   292.1   326.7   346.0    53.9   insertion 380, spread 60
   axi_clk  all       281   337.3   340.3   344.1     6.8   insertion 450, spread 60
   clock_report: pass
   vt_share: pass
   check_floorplan: pass
   check_physical: pass

So ``make signoff`` at f189b90 failed on that one own check, and every part
of it passed once the check could write its report.

Between f189b90 and f72ad46 the Makefile's stage runner became one for both
releases, the own checks one loop, and the ECO stage's report gained its
global-route overflow line. Rebuilt with those files in the main checkout,
the ECO's DEF kept its hash above, and release 1.1's stages found their
stamps unchanged.
