Run 030: release runs of both configurations
============================================

``signoff run --release`` ran on run 029's build, in that clone, at commit
f72ad46, first for release 1.1's configuration and then for the ECO's. The
commits after f189b90 changed no stage's output (run 029), so the build is
the release's.

.. code-block:: text

   $ signoff run signoff/datca_cim.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   $ signoff run signoff/datca_cim_eco.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 432 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

They took 32 and 29 minutes. Every figure equals run 029's and the recorded
rows: for the ECO, setup +21.1 ps at SS, hold +4.0 ps (3.96) at FF, 77,185
synthesized cells, 14,471 um2 of cell area, 797,965 um of wire and 225.09 mW
at TT; for release 1.1, +27.4 ps, +4.0 ps and 225.08 mW as in run 024.

What the command noted as left out or estimated is what runs 024 and 028
list: the DRC deck on 154 of the die's 770 windows, no LVS deck (metal traced
to the cells' pins), typical-only SRAM views under timing, power and drop,
one RC set for both corners, no glitch power, and, for the ECO, 2,146 of the
rtl check's 62,465 compare points on random cycles.
