Run 036: release 1.3.1 re-timed at 625 ps
=========================================

Before the first layout for the 1.6 GHz grade, we timed release 1.3.1's final
routed database (run 034's build, the layout signed off in run 035) at
625.0 ps with ``flow/retime.tcl``: the flow's timer session on the database,
the parasitics that its last stage extracted, and ``constraints/func.sdc``
with ``CORE_PERIOD=625.0``. Nothing was changed or written back, and this is
not a sign-off run. It took a few seconds.

.. code-block:: text

   worst slack max -35.72
   tns max -6456.82
   worst slack min 4.93
   slvt share 20.3%
   insertion clk all 19357 292.0 326.6 346.0 54.1
   insertion axi_clk all 281 337.2 340.3 344.2 7.0

Setup at SS fails on 700 endpoints. Grouped by the unit of the endpoint:

==============================================  =========  ==========
endpoints                                       failing    worst (ps)
==============================================  =========  ==========
sequencer record snapshots (``vshift``)         28         -35.7
estimator lanes (``qc_*``, ``qs_*``)            601        -33.0
buffer write head (``w_head``, ``w_second``)    6          -20.7
sequencer ``record_passed``, ``error_event``    2          -20.4
pilot extractor store write data                18         -18.4
power map (``step``)                            19         -14.9
sequencer segments and decode                   21         -8.0
pilot extractor context                         2          -7.6
weighting (``s8_erase``, ``s6_mean``)           3          -5.9
==============================================  =========  ==========

The worst path starts at a ``pci`` register of the AXI register block,
clocked by ``axi_clk`` at 339.9 ps, and runs through ``pci % 6`` (four full
adders and an AND-OR tail, 492 ps) into a record snapshot clocked by ``clk``
at 282.1 ps. The lane path runs from ``operand_q`` through the operand
select, a carry-save stage and the carry-propagate adder into ``qc_low``
(609 ps of cells and wire). SRAM reads keep 169.9 ps, the tightest SRAM
input 5.6 ps, and the tightest port path 3.5 ps (``dm_ready`` to an output
queue's clock gate enable). Hold at FF does not depend on the period and
stays at +4.93 ps; the worst SRAM output to a flop has 145.5 ps.

These figures are the budget table of the specification's section on the
1.6 GHz grade, and they decided the first attempt: build synthesis and the
layout for 625 ps with the RTL unchanged, and keep the sequencer residue
change in reserve until a placed run shows whether the flow can close it.
