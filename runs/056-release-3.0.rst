Run 056: release 3.0
====================

``signoff run signoff/datca_cim_compact.toml --release -j 11`` ran at commit
ce94ec7 on run 053's layout (final DEF f70aaca2...), whose flow inputs are
those of run 053. The commits after 7027e66 changed documents, run records
and a diagnosis script only. It took 25 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim_compact: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures equal run 053's: die 64,564 um2 at 1.600:1, setup +23.7 ps at
SS, hold +8.8 ps at FF, power 224.56 mW at TT with the workload, 73,295
synthesized cells, 769,234 um of routed wire. Mutants 96 and 104 survive
and 100 and 105 were set aside, as in run 053. As before, the DRC deck ran
on 139 of the die's 693 windows, the kit has no LVS deck, one RC set serves
both corners, and power holds no glitch power.
