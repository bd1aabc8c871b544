Run 042: clean rebuild and sign-off of release 2.0
==================================================

A clean clone of the release commit 55a7b97, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_THREADS=12``. It took 49 minutes and exited
0 (the layout and hand-off about 11 minutes, beside a metal-only probe in
the development tree, then the two sign-off runs one after the other, the
power check and the own checks).

* The final DEF equals run 039's byte for byte (SHA-256 a9cf5fdd...).
* ``signoff/datca_cim_fast.toml``: SIGNOFF PASS, 29 passed, with lock and
  record.
* ``signoff/datca_cim.toml``: SIGNOFF PASS, 29 passed, with lock and record.
* ``make power-check``: standard cells 32.743 mW against release 1.3.1's
  31.894 mW (+2.7%), pass.
* ``make own-checks``: scan shift through all 12 chains, four-state reset on
  RTL and the final netlist, clock report, SLVT share, floorplan and scan,
  physical netlist, spare share and reach, and the boundary bench in both
  simulators all passed.

.. code-block:: text

   SIGNOFF PASS datca_cim_fast: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   compare_power: PASS

The release runs of run 040 came before this rebuild; this run shows that
the release rebuilds from its committed files alone.
