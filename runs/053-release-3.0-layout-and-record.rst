Run 053: release 3.0's layout, recorded
=======================================

The last repair now runs ``repair_design`` after its hold repair, before
the touched nets are routed again. On run 052's layout it resized
``hold30712`` to a ``BUFx2`` and rerouted 412 nets (410 before). Every other
stage is run 051's, byte for byte. The flow's final report:

.. code-block:: text

   worst slack max 17.79
   worst slack min 8.95
   global route overflow 0
   router drc 0
   unrouted nets 0
   supply faults 0
   hold buffers 5167, 356.4 um2, 2.41% of cell area

``signoff run signoff/datca_cim_compact.toml --record`` on 12 threads, at
commit 7027e66, took 19 minutes:

.. code-block:: text

   SIGNOFF PASS datca_cim_compact: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

===============================  =====================  =====================
figure                           release 3.0 (053)      release 2.0.1 at
                                                        1.475 GHz (047)
===============================  =====================  =====================
die                              64,564 um2             76,150 um2
setup at SS, functional / shift  +23.7 / +556.2 ps      +56.0 / +545 ps
hold at FF                       +8.8 ps                +3.84 ps
power at TT, workload            224.56 mW              225.94 mW
SRAM macros / standard cells     193.19 / 31.37 mW      193.20 / 32.74 mW
static IR drop, VDD / VSS        1.33% / 1.18%          1.30% / 0.81%
routed wire                      769,234 um             784,389 um
timed endpoints                  86,180                 86,176
mutants, all / control           30 of 30, 18 of 20     30 of 30, 18 of 20
coverage, lines / branches       100% / 99.1%           (not in the record)
===============================  =====================  =====================

Mutants 96 and 104 survive as in runs 043 and 047, and 100 and 105 were set
aside by the check's rule. The DRC deck ran on 139 of the die's 693 windows.
``make power-check``: standard cells 31.368 mW against release 2.0's 32.740
mW (-4.2%). The hand-off views were written and read back (``make
handoff``), with the references of ``func.sdc`` at
``u_weighting.u_output_queue.g_entry[10].entry[65]$_DFF_P_/CLK`` and
``u_axi_regs.g_carrier[1].dc[6]$_DFFE_PP_/CLK``.

The congestion of the final layout, as a share of the tracks in 20 um bins
(``scripts/wire_density.py``), against release 2.0's final layout:

==================  ===================  ==================
                    release 2.0 (040)    release 3.0 (053)
==================  ===================  ==================
horizontal, worst   23.9%                25.1%
vertical, worst     44.4%                39.7%
==================  ===================  ==================

The final DEF's SHA-256 begins f70aaca2. The own checks of this layout are
listed below with their results.

``make own-checks`` on this layout, every check passing:

===========================  ==================================================
check                        result
===========================  ==================================================
scan shift                   12 chains of 1,634 or 1,635 flops, 19,610 flops
                             (``BYPASS`` among them), 4 unscanned (the reset
                             synchronizers), 3,082 bits checked
four-state reset             RTL and final netlist, 424 cycles, no unknown
clock report                 ``clk`` 288.7 to 332.2 ps (spread 43.5 ps),
                             ``axi_clk`` 304.0 to 312.6 ps (8.6 ps), hold
                             buffers 2.41%
SLVT share                   13.08% (13.41% without spares)
floorplan                    compact outline's targets
physical netlist             439,337 instances, 554 ports
spares                       2,136 cells, 1.519%, worst register 28.19 um,
                             none beyond 30 um
boundary bench               both simulators
===========================  ==================================================

``make wide-floorplan-check`` placed release 2.0's outline from the same
netlist (62.1% at the floorplan) and passed its targets. The floorplan
check was seen to fail on a bad input: the compact layout held to release
2.0's outline fails on utilization (73.5%, not 63%) and on every 8.66 um
channel, and ``CORE_UTILIZATION=72`` fails the compact outline's settings.
