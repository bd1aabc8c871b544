Run 033: release 1.3.1, the metal-only change, signed off and recorded
======================================================================

The patched copy (``make metal-patched``), its synthesis, the plan, the
metal-only layout stage, the GDS and the hand-off views ran on run 032's
release 1.3 with ``make metal-handoff THREADS=8``. Then ``signoff run
signoff/datca_cim_metal.toml -j 8 --record`` took 29 minutes at commit
6784e70 and gave **SIGNOFF PASS**: 29 passed, with antenna, rebuilt,
levels and faults not applicable, and ``record`` writing the
configuration's 18 rows into ``runs/signoff.csv``. ``make
metal-own-checks`` ran beside the sign-off on the same build: scan shift
through the 12 chains, the reset check on RTL and netlist, the clock
report, SLVT share, floorplan, physical netlist, spares used and the
boundary bench in both simulators passed, and the power comparison failed
for want of the sign-off report, which did not exist yet. Run again once it
did, it passed.

The plan
--------

The patched netlist differs from release 1.3's in two points, found by
simulating both netlists from the same random register and input values:
the data pin of ``u_axi_regs.s_axi_rdata[8]`` and the enable of
``u_sequencer.u_errors_gate``. The walk back from them stopped at 45 layout
nets that equal nets of the patched cones, and left 18 patched cells between.
Synthesis of those onto the spare kinds used ``OR4x1`` first, and the groups
within 60 um had too few, so it ran again without that kind::

   changed point u_axi_regs.s_axi_rdata\[8\]$_DFF_P_/D
   changed point u_sequencer.u_errors_gate.u_icg/ENA
   patch: 45 inputs from the layout, 18 patched cells between
   no free OR4x1_ASAP7_75t_L within reach: resynthesized without it

The first layout run stopped at once: the edits named the register
``s_axi_rdata\[8\]$_DFF_P_`` unbraced, and Tcl read ``$_DFF_P_`` as a
variable. The plan now braces every name.

Against the estimate
--------------------

=====================================  ==========  ==========  ============
item                                   estimate    goal        measured
=====================================  ==========  ==========  ============
spares used                            33          <= 49       33 (7 groups)
nets whose pins change / rerouted      87          <= 174      87 by the
                                                               stage, 98 by
                                                               sign-off
cells added, removed, moved, resized   0           0           0, 0, 0, 0
farthest spare from its pins' mean     41.0 um     <= 60 um    41.0 um
=====================================  ==========  ==========  ============

Sign-off counts 11 nets more than the stage rerouted, whose wires the
router changed beside the touched ones. ``make metal-spare-check`` counts
33 spares whose inputs left their tie, and fails when held to 20 (seen
once). After the change 83 groups are complete, and 799 registers are more
than 30 um from a complete one; the 30 um rule is release 1.3's target, and
the README lists it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS datca_cim_metal: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

Release 1.3 and release 1.3.1
-----------------------------

===================================  ====================  ====================
figure                               release 1.3 (run 032)  release 1.3.1 (this
                                                           run)
===================================  ====================  ====================
setup at SS, func (sign-off)         +21.1 ps               +21.0 ps
hold at FF, func and shift           +3.96 ps               +3.97 ps
shift setup at SS                    +559.1 ps              +559.0 ps
sign-off clock skew                  34.3 ps                34.3 ps
``clk`` insertion (clock report)     292.1 to 346.0 ps      292.1 to 346.0 ps
``axi_clk`` insertion                337.3 to 344.1 ps      337.3 to 344.3 ps
hold buffers (clock report)          3,768, 1.77%           3,768, 1.77%
synthesized cells                    77,185                 77,199
routed wire                          799,089 um             800,940 um
power at TT, workload                225.093 mW             225.094 mW
IR drop, VDD                         1.28%                  1.28%
===================================  ====================  ====================

No setup or hold repair was needed, so the stage's repair with spares alone
did not run; it is not scripted. Power rose by 0.001 mW (``make
metal-power-check``). The ``axi_clk`` flops' latest arrival moved by 0.2 ps,
which was not traced.
