Run 035: releases 1.3 and 1.3.1
===============================

In the clean clone of run 034, brought to commit 5ded3b7 (which changes
only the tool notes and run records after 440a33a, so no stage's inputs
changed), ``signoff run --release`` ran on run 034's build for each new
configuration, one after the other on 12 threads:

============================  ============================  ========
configuration                 verdict                       time
============================  ============================  ========
``signoff/datca_cim_spare``   SIGNOFF PASS, 30 passed       22 min
``signoff/datca_cim_metal``   SIGNOFF PASS, 30 passed       22 min
============================  ============================  ========

Each passed ``lock``, ``frozen``, ``goals`` and ``record``, with antenna,
rebuilt, levels and faults not applicable.

.. code-block:: text

   SIGNOFF PASS datca_cim_spare: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   SIGNOFF PASS datca_cim_metal: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

Release 1.3 is signed off on the spare stage's layout and release 1.3.1 on
the metal-only change's, and the release commit carries the tags ``v1.3``
and ``v1.3.1``.
