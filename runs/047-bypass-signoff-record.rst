Run 047: release 2.0.1 signed off at both grades, with records
===============================================================

``signoff run --record`` on run 046's layout 2 (``make metal-handoff`` at 8
threads, sign-off on 12), first at 1.6 GHz and then at 1.475 GHz, each about
25 minutes:

.. code-block:: text

   SIGNOFF PASS datca_cim_metal_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS datca_cim_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  =====================  =====================  ======================
figure                      2.0.1 at 1.6 GHz       2.0.1 at 1.475 GHz     release 2.0 (run 040)
==========================  =====================  =====================  ======================
setup at SS, func           +3.10 ps               +56.0 ps               +3.7 / +56.6 ps
hold at FF                  +3.84 ps               +3.84 ps               +3.8 ps
setup at SS, shift          +545 ps                +545 ps                +545 ps
IR drop, VDD                1.41%                  1.30%                  1.41% / 1.30%
power at TT, workload       244.66 mW              225.94 mW              244.66 / 225.94 mW
cells added, removed,       0                      0                      
moved, resized
nets rerouted (goal 40)     22                     22                     
mutants, general / control  30/30, 18/20           30/30, 18/20           30/30, 17/20
==========================  =====================  =====================  ======================

The frozen check kept the base layers, ports, pins, pin order, outline and
clock tree, with the spare flop's clock pin as the one listed exception.
The 22 rerouted nets are the 21 that the change joins and one neighbor that
the router moved.

The worst setup path is release 2.0's, ``fft_data[49]`` into the pilot
extractor, and its cells and wires did not change. Its input budget counts
from a reference register near the mean clock arrival of the port
registers, and the constraints choose that register on each layout: release
2.0's sign-off took ``u_eq_buffer.g_bank[9].captured[92]`` and this one
``u_pilot_store.g_bank[14].capture[32]``, whose clock lands 0.7 ps later, so
the external delay starts 0.7 ps later and the slack is 0.6 ps lower.

``make metal-power-check`` on the 1.475 GHz report: standard cells
32.743 mW against release 1.3.1's 31.894 mW (+2.7%, bound +10%), as
release 2.0. The own checks on the metal layout (``make metal-own-checks``)
all passed: scan shift through the 12 chains (19,609 flops) with the spare
flop at 0 from the first shift edge, four-state reset on the RTL and the
final DEF, clock report (``axi_clk`` 294 sinks, 326.9 to 339.9 ps, spread
13.0 ps; ``clk`` unchanged, spread 47.5 ps; hold buffers 1.48%), SLVT 19.05%
(19.52% without spares), floorplan and scan, physical netlist, spares (7
used of 10 allowed, 86 complete groups left, worst register 40.37 um from a
complete group, 179 registers beyond 30 um) and the boundary run in both
simulators. The mutant check on the copy left 96 and 104 alive, as on
release 2.0, and set aside 100 and 105.
