Run 013: full sign-off of the final layout, with its figures recorded
=====================================================================

The flow of commit 47bc547 (the grid of run 012, kept buffers on the scan
outputs) was built from a fresh build folder with ``make handoff THREADS=8``
at commit 3f04c2e, whose layout settings and scripts are those of 47bc547.
Synthesis to GDS took about 6 minutes. The flow's own figures equal those of
run 012: setup +18.43 ps at SS, hold +3.89 ps at FF, no overflow, no router
markers, 76,959 synthesized cells and 95,082 standard cells placed (taps and
fill left out).

``signoff run signoff/datca_cim.toml -j 8 --record`` then ran every check in
62 minutes and wrote ``runs/signoff.csv``. Every check passed except
``record``, which failed only on the pending row that stood for the missing
record::

   PASS  slack        36 of 36 items passed, 1978 s
   PASS  electrical   13 of 13 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 3735 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row datca_cim:record: remove the row
   SIGNOFF FAIL datca_cim (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The row was taken out of ``signoff/pending``; the whole run that followed on
the same layout is run 014.

Figures from the report
-----------------------

=============================  ==============================================
check                          figure
=============================  ==============================================
slack, func, SS                setup +23.0 ps, from
                               ``lane[1].u_cmac_lane.cosine_for_i[5]`` to
                               ``ic_low[23]``
slack, func, FF                hold +3.7 ps
slack, shift                   setup +556.7 ps SS, hold +3.7 ps FF
clocks                         insertion 305 ps (``clk``) and 320 ps
                               (``axi_clk``) mean at SS, skew 32.5 ps, port
                               skew 12.2 ps, clock slew 32.9 ps
electrical                     no slew or capacitance over its limit; every
                               port has a buffer
ir                             VDD 1.26% (8.8 mV), VSS 1.02% (7.2 mV)
power                          225.1 mW at TT on ``test=workload``, 193.2 mW
                               of it in the SRAMs
drc                            0 violations of 258 rules; the GDS holds every
                               wire and cell of the database
lvs, routing                   no opens or shorts; no net above M7
coverage                       100% of lines, 99.1% of branches
mutants                        30 of 30, control 17 of 20
gatesim                        7 runs on the synthesized and on the final
                               netlist, from three seeds and from ones
=============================  ==============================================

The three surviving control mutants (96, 103 and 104 of this draw) are
among the four that the verification plan shows to change nothing at the
ports. The drop figures are the sign-off command's own, fed at the M9 straps
that the configuration names as sources; the power and the SRAM delays rest
on the SRAMs' typical-only views and are estimates.

Own checks
----------

``make own-checks THREADS=4`` ran on the same layout and passed every
check::

   scan_shift: 12 chains of 1630 to 1631 flops, 3080 bits checked, 0 failed
   reset_xcheck: 424 cycles, 0 unknown (RTL and final netlist)
   clock_report: clk 290.1-343.8 ps, spread 53.8 ps (flops 36.0, SRAM pins
                 38.2); axi_clk 336.5-344.0 ps, spread 7.5 ps;
                 hold buffers 12692, 5.44% of the standard cell area
   vt_share: 18421 SLVT of 95082 standard cells, 19.37%
   check_floorplan: core 342.144 x 213.840 um at 1.6000:1, 62.6% at the
                 floorplan and 65.7% placed; 36 macros, 554 pins, 12 chains
