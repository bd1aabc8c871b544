Run 040: release 2.0
====================

``signoff run --release`` ran on run 039's layout at commit fd4d619, whose
flow inputs are those of run 039 (the commits after it changed only the
configurations' workload and ``design.json``'s target, documents and run
records). The two configurations ran on 7 threads each, the second starting 22 minutes
after the first:

==================================  =========================  ========
configuration                       verdict                    time
==================================  =========================  ========
``signoff/datca_cim_fast.toml``     SIGNOFF PASS, 29 passed    31 min
``signoff/datca_cim.toml``          SIGNOFF PASS, 29 passed    32 min
==================================  =========================  ========

.. code-block:: text

   SIGNOFF PASS datca_cim_fast: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Both passed ``lock`` and ``record`` (20 of 20 figures within 2% of run
039's rows). Their figures equal run 039's:

==========================  ==============  ==============
figure                      1.6 GHz         1.475 GHz
==========================  ==============  ==============
setup at SS, functional     +3.7 ps         +56.6 ps
hold at FF                  +3.8 ps         +3.8 ps
power at TT, workload       244.66 mW       225.94 mW
SRAM macros' share          209.17 mW       193.20 mW
IR drop, VDD / VSS          1.41% / 0.88%   1.30% / 0.81%
routed wire                 783,906 um      783,906 um
==========================  ==============  ==============

``make power-check`` on the 1.475 GHz report: standard cells 32.74 mW
against release 1.3.1's 31.89 mW (+2.7%, bound 10%). CI ran beside them:
in a fresh clone at fd4d619 with an empty home folder and 4 threads,
``.ci/run`` passed all 9 steps in 13 minutes, and its layout's final DEF equalled the 8-thread build's byte for
byte (SHA-256 a9cf5fdd...).

What these runs left out is what earlier releases' left out: the DRC deck
runs on 154 of the die's 770 windows, the kit has no LVS deck, one RC set serves
both corners, the SRAM views are typical only, and power holds no glitch
power.
