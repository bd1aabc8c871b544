Run 057: release 3.0 rebuilt and signed off from a clean clone
==============================================================

A clean clone of the release commit ce94ec7, with an empty build folder
and an empty home folder, ran ``make signoff THREADS=8 SIGNOFF_THREADS=12``
and exited 0 after 27 minutes (1,612 s):

.. code-block:: text

   SIGNOFF PASS datca_cim_compact: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   cells         31.368 mW against release 2.0's 32.740 mW (-4.2%)
   compare_power: PASS

The lock is not applicable because the clone stood outside the project
folder. Every own check passed (scan shift, four-state reset on the RTL and
the final netlist, clock report, SLVT share, floorplan, physical netlist,
spares and the boundary bench in both simulators), and the hand-off views
were written and read back. The final DEF equals run 053's byte for byte
(SHA-256 f70aaca2...). The GDS differs in its bytes by the stream date and
was not compared shape by shape.
