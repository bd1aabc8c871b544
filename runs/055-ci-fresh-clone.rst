Run 055: CI from a fresh clone
==============================

A fresh clone of 47493db, with an empty build folder and an empty home
folder, ran ``THREADS=4 .ci/run`` beside the release run of run 056 (11
threads), on the 15-core build machine:

.. code-block:: text

   ci: 11 passed, 0 failed
   rc=0 seconds=898

============================  ==================================================
step                          result
============================  ==================================================
model-test                    pass
signoff-bench                 lock not applicable outside the project folder;
                              design, bench, mutants and coverage pass
boundary-bench                both simulators
eco                           release 3.0's layout through the last repair
slack-check                   setup +17.79 ps, hold +8.95 ps, no overflow,
                              no router marker, no unrouted net, no supply
                              fault
early                         SIGNOFF PARTIAL, 4 passed, on the placed design
floorplan-check               compact outline
wide-floorplan-check          release 2.0's outline from the same netlist
scan-shift                    12 chains
spare-check                   worst register 28.19 um, none beyond 30 um
equivalence                   EQUIVALENT, final netlist against the RTL
============================  ==================================================

The commits from 47493db to the release commit ce94ec7 changed documents,
run records and two diagnosis scripts that CI does not run. The layout built
on 4 threads ended in the same final DEF as the 8-thread
build of run 053 (SHA-256 f70aaca2...). The 15 minutes are within the 30
that CI allows, with the machine shared with the release run.
