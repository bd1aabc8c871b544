Run 034: a clean clone builds and signs off all four layouts
============================================================

A clean clone of commit 440a33a, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_THREADS=12``. The layout stages ran at 8 threads,
at which their results repeat, and the four sign-off runs at 12. It took
120 minutes, 16 of them for the four layouts and their hand-off views, and
exited 0. CI ran beside it for its first 26 minutes, at 4 threads in another
fresh clone of the same commit with an empty home folder, and passed all 20
steps.

================  ===============================  ================================
layout            final DEF SHA-256                sign-off
================  ===============================  ================================
release 1.1       ``2738b1cf...28a7``, run 023's   SIGNOFF PASS, 29 passed
release 1.2       ``e1458447...7e3486``, run 028's SIGNOFF PASS, 30 passed
release 1.3       ``508f56ce...1107f``, run 032's  SIGNOFF PASS, 30 passed
release 1.3.1     ``ae26d511...7d50e``, run 033's  SIGNOFF PASS, 30 passed
================  ===============================  ================================

Each of the three later configurations passed ``record`` against its row of
``runs/signoff.csv``. The GDS files differ from the development build's in
their bytes, since the stream carries its date; the DEFs are equal byte for
byte. Every own check of the four layouts passed: scan shift, reset check,
clock report, SLVT share, floorplan and physical netlist on each, the
ECO's list of swept cells, and for the later releases:

.. code-block:: text

   == spare-check
   worst register        27.05 um, u_weighting.u_output_queue.g_entry[14].entry[21]$_DFF_P_ to spare_g030
   check_spares: PASS
   == spare-power-check
   difference    +0.004 mW, bound 0.5 mW
   compare_power: PASS
   == metal-spare-check
   spares used           33
   check_spares: PASS
   == metal-power-check
   difference    +0.001 mW, bound 0.5 mW
   compare_power: PASS
   == metal-boundary-bench
   bench boundary two-state: pass
   bench boundary four-state: pass

Release 1.3's power is compared with release 1.2's from this run's report,
225.089 mW, which run 032 could not do in its own build.
