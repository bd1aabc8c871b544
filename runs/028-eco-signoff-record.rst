Run 028: the ECO signed off and recorded
========================================

The second ECO layout, at commit 808c3fb, with ``erased_event`` on a leaf
with no gate above it and the patched bench reading the patched cases.
``make eco-handoff THREADS=8`` ran the copy, synthesis, plan, layout, GDS and
hand-off stages in 4.5 minutes, and then ``signoff run
signoff/datca_cim_eco.toml -j 8 --record`` took 29 minutes and gave
**SIGNOFF PASS**: 29 passed, with antenna, rebuilt, levels and faults not
applicable, and ``record`` writing the configuration's 18 rows into
``runs/signoff.csv``. ``make eco-own-checks`` passed on the same build.

The ECO against its estimate
----------------------------

========================  ===========  ==========  ===========  ==========
item                      estimate     goal        layout stage  sign-off
========================  ===========  ==========  ===========  ==========
cells added               416          <= 624      467           467
cells removed             241          <= 241      241           241
start cells moved         0            0           0             0
start cells resized       0                        0             0
nets rerouted             (1,055)      <= 2,110    865           1,122
========================  ===========  ==========  ===========  ==========

The estimate's 1,055 are the nets whose pins the plan changes; the layout
stage counts the nets that lost their wires, and sign-off the nets whose
wires differ from the start's. The 51 cells beyond the plan are timing
repair's: 50 buffers and 2 hold buffers, less one buffer of the plan that
repair took out.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 241 changes
           note: clock_tree: frozen.except allows 35 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS datca_cim_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Release 1.1 and the ECO
-----------------------

===================================  ====================  ====================
figure                               release 1.1 (run 023)  ECO (this run)
===================================  ====================  ====================
setup at SS, func (sign-off)         +27.4 ps               +21.1 ps
hold at FF, func and shift           +4.0 ps                +4.0 ps (3.96)
shift setup at SS                    +559.2 ps              +559.2 ps
sign-off clock skew                  34.4 ps                34.3 ps
``clk`` insertion (clock report)     292.1 to 346.0 ps      292.1 to 346.0 ps
``clk`` spread, SRAM pins counted    53.9 ps                53.9 ps
``axi_clk`` insertion                335.9 to 342.9 ps      337.3 to 344.1 ps
hold buffers (clock report)          3,770, 1.80%           3,768, 1.80%
standard-cell area                   14,443 um2             14,471 um2
synthesized cells                    76,959                 77,185
routed wire                          790,462 um             797,965 um
power at TT, workload                225.08 mW              225.09 mW
IR drop, VDD / VSS                   1.28% / 1.08%          1.28% / 1.08%
DRC                                  0                      0
coverage, lines / branches           100% / 99.1%           100% / 99.1%
mutants, all / control               30/30, 17/20           30/30, 18/20
===================================  ====================  ====================

The worst setup path is no ECO path: it runs from a neighbor-PCI register
(``u_axi_regs.g_carrier[0].g_neighbor[0].pci[4]``) through the sequencer's
adders into a record's snapshot, and the net behind the register's first
inverter is one whose loads the patch changed (a cell of the old read cone
left it and one of the new joined it). The ECO's own paths have more room:
the counter into ``s_axi_rdata`` is +238 ps at SS. The counter's clock gate
hangs on ``clknet_leaf_66_clk``, beside sequencer and weighting gates, with a
BUFx16f leaf buffer below it as they have; the ``clk`` arrivals at the flops
and SRAM pins stay within 292.1 to 346.0 ps. The routed wire grew by 7,503 um, which this run did not
split by net.

The new flops sit in chains 4 (``erased_event``), 5 and 6 (16 counter flops
each). The own checks on this build:

.. code-block:: text

   chain  5: 1646 flops, 0 lockup latches, not inverting, 256 bits checked, pass
   chain  6: 1646 flops, 0 lockup latches, not inverting, 256 bits checked, pass
   scan_shift: pass
   reset_xcheck: pass
   reset_xcheck: pass
   clock_report: pass
   vt_share: pass
   check_floorplan: pass
   check_physical: pass

The mutants were drawn anew for the patched RTL: all 30 of the general
draw are caught, the counter mutant that survived run 027 among them, and
18 of 20 control mutants, with 96 and 104 surviving, two of the four that
the verification plan explains.
