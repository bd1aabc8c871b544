Run 049: a clean clone builds and signs off releases 2.0 and 2.0.1
==================================================================

A clean clone of bff2ac0 (the release commit f759ad2 with a refactor of the
boundary-run recipe and of the plan's cone walk, whose plan files came out
byte for byte the same, and the run 048 record), with an empty build folder
and an empty home folder: ``make signoff THREADS=8 SIGNOFF_THREADS=12``
exited 0 after 119 minutes.

.. code-block:: text

   SIGNOFF PASS datca_cim_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS datca_cim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS datca_cim_metal_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS datca_cim_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   compare_power: PASS (release 2.0 and release 2.0.1 at 1.475 GHz)
   own checks of both layouts: all passed
   metal-equivalence: EQUIVALENT, with spare_g029_sdfh_0 named u_axi_regs.cfg_bypass$_DFF_P_

``lock`` had nothing to judge here, because the clone stood outside the
project's own folder, where the locked files are not found; runs 040 and
048 passed it in the project's folder. Both final DEFs equal the ones that
were signed off (SHA-256 a9cf5fdd... for release 2.0 and 02893f36... for
release 2.0.1). The GDS files differ in their bytes from run 048's build,
since a stream carries its date; they were not compared shape by shape.
Each sign-off run took about 28 minutes, one after the other.
