Run 027: the ERASED ECO, its estimate and first layout
======================================================

The first run of release 1.2. It began by rebuilding release 1.1 from an
empty build folder with the files of commit 5da2713 and the shortened
openings of the stitch, hold-class and hand-off scripts (commit 315398f):
``make handoff THREADS=8`` took 7 minutes, and the stitch stage and all
after it ran again on the changed script. The final DEF keeps its SHA-256,
``2738b1cf56cc79834b1aa35e3c0eaf5186127551e00cfd38d0721823ae1228a7``, equal
to run 023's.

Release 1.1's ``eco`` stage listed ``$(wildcard eco/*)`` among its inputs.
That list was empty, so taking it out of the Makefile left the stage's
input hash, and so its stamp, as they were; the patches of release 1.2
landed in ``eco/`` only after that, and no stage of release 1.1 reads them.

Estimate
--------

The patched RTL synthesized to 77,221 cells, 262 more than release 1.1's
76,959. Synthesis rebuilt much of the netlist: comparing the cones of the
two netlists by structure, 5,899 register inputs had different gates in
front of them, although the patch changes only the read-data cones. So
the ECO matches registers by name and takes the changed ones from its own
list (``u_axi_regs.s_axi_rdata*``); the equivalence checks then show that
nothing else changed. The plan stage, which runs before the layout stage,
wrote this estimate (``build/patched/flow/plan/summary.json``):

.. code-block:: text

   "new_registers": 34,
   "changed_registers": 32,
   "cone_cells_in_patched_netlist": 616,
   "cells_reused": 235,
   "cells_added": 416,
   "cells_removed": 241,
   "nets_added": 416,
   "start_nets_touched": 639,

The ECO's goals in ``signoff/datca_cim_eco.toml`` follow from it: at most 624
cells added (1.5 x 416), at most 241 removed, at most 2,110 nets rerouted
(twice the 639 + 416 nets whose pins change) and no start cell moved.

First layout
------------

The layout stage took 20 seconds at 8 threads. From its report:

.. code-block:: text

   worst slack max 17.91
   worst slack min 4.93
   eco cells added 469
   eco cells removed 241
   eco start cells moved 0
   eco start cells resized 0
   eco nets routed again 867
   router drc 0
   unrouted nets 0
   insertion clk all 19357 292.0 326.6 346.0 54.1

First ECO sign-off
------------------

``signoff run signoff/datca_cim_eco.toml -j 8`` (29 minutes) gave SIGNOFF FAIL,
27 passed, with ``equiv``, ``rtl`` and ``record`` failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 648 s
           fail registers: 1 of 19602 registers' next states differ from the
           synthesised netlist: u_erased_counter.erased_event
   PASS  frozen       7 of 7 items passed, 376 s
           note: placement: frozen.except allows 241 changes
           note: clock_tree: frozen.except allows 35 changes
   PASS  mutants      2 of 2 items passed, 1585 s
           note: survivor 12 (all): erased_counter.sv:43: bit 24 of
           'stat_erased + 32'd1' stuck at 1
   ERROR record       0 of 1 items passed, 0 s

``record`` had no row for the new configuration yet. The cone of
``erased_event`` in the layout equals the patched netlist's gate for gate,
so the fault was its clock: the plan joined the flop to the nearest leaf
whose driver was not a clock gate, and that leaf was a buffer below the
weighting stage-7 gate (``u_weighting.u_s7_gate``), which opens only while
``s6_valid`` is high. The plan now walks each candidate leaf up to the clock
pin and takes only leaves with no gate above them (``clknet_leaf_124_clk``).
The new clock gate's sibling is held to the same rule; it did not change.

The surviving mutant should have died at the first erasing transfer, since
it sets bit 24 of the count. The mutant's runs showed 16 AXI operations in
the workload run, the frozen case's count: the patched bench opened
``tests/cases/`` from the project's root, which holds release 1.1's cases, so
none of the new ``ERASED`` checks ran in this sign-off, its gate-level runs
included. The patched bench now reads ``build/patched/tests/cases`` unless
``+cases=DIR`` names another folder. With it, all seven runs pass on the
patched RTL in two-state simulation (121, 221 and 64 ``ERASED`` reads in
workload, backpressure and resets), and this run's netlist, simulated with
the kit's cell models, fails backpressure at its first mid-traffic read:

.. code-block:: text

   ERROR cycle 29222: read of ERASED gave 0x00000000, the bench counts
   0x00000004 at its address handshake

Workload and resets still pass on that netlist, so only backpressure
catches a capture flop on that gate. Both fixes are in commit 808c3fb.

Other figures of this run: setup +21.3 ps at SS and hold +4.0 ps at FF in
sign-off, 225.09 mW at TT, 797,960 um of wire and 14,472 um2 of cell area.
