Run 017: clean rebuild and whole sign-off with the outline goals
================================================================

The locked limits gained two goals for the outline of RTL freeze, the die
area and the outline aspect. To sign off against them, a fresh clone of
commit 62fd330 with an empty build folder ran ``make signoff THREADS=8``:
synthesis, every layout stage, the hand-off views with their read-back, the
whole sign-off run (both modes at SS, TT and FF) and the project's own
checks. It took 74 minutes, about 59 of them in the sign-off run, beside a
CI run in another clone.

Result
------

The final DEF equals byte for byte the one signed off in runs 013 and 014,
and the GDS differs only in the time stamps of its library and cell records.
Every figure of the sign-off run equals run 014's, and ``record`` found all
19 within 2% of ``runs/signoff.csv``, which therefore was not rewritten. The
last lines::

   PASS  drc          3 of 3 items passed, 3514 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN datca_cim (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable only because the clone stood where the locked
files cannot be found. In the project's own checkout ``signoff lock`` passes
with the limits copied at commit 2a480d3.

The goals
---------

==========================  =================  ================================
goal                        bound              run 017
==========================  =================  ================================
``die_area_um2``            76,149 to 76,151   76,150, pass
``outline_aspect``          1.59 to 1.61       error, no figure ``width_um``
``bench_release_cycles``    at most 105,315    28,183, pass
release gap                 0                  0, pass
==========================  =================  ================================

The aspect goal divides ``width_um`` by ``height_um``, and no check of the
sign-off command gives figures of those names; placement gives
``die_width_um``, ``die_height_um``, ``core_width_um`` and
``core_height_um``. A configuration goal that computed ``width_um`` from
``die_width_um`` was tried with ``--only placement,goals``: the figure was
computed, but after the locked goal had already failed, so it was taken out
again. The goal stays in ``signoff/pending``. The outline it means is
349.056 x 218.160 um, 1.6000:1, and the floorplan check holds die and core to
1.6:1 within 1%.

Afterwards, the locked goal was corrected to ``die_width_um /
die_height_um`` with the same bounds, and run 019 found this build's outline
within them (release 1.0.1). The figures and verdict of this run are as it
was run.

Figures
-------

======================================  ============================
figure                                  run 017
======================================  ============================
setup, func at SS                       +23.0 ps
hold, func and shift at FF              +3.7 ps
setup, shift at SS                      +556.7 ps
sign-off clock skew, latency            32.5 ps, 320 ps
static IR drop, VDD / VSS               1.26% / 1.02% (estimate)
DRC                                     0 of 258 rules on 154 of 770 windows
power at TT, workload                   225.1 mW, 193.2 mW of it SRAMs
wire                                    786,290 um
coverage                                100% lines, 99.1% branches
mutants, all / control                  30 of 30, 17 of 20
======================================  ============================

The command's notes are those of run 014: the DRC deck ran on 154 of the
die's 770 windows, the kit has no LVS deck and the wires were traced to the
cells' pins, 2,150 of the rtl check's 62,366 compare points rest on random
cycles, one set of RC rules serves both corners, and SRAM timing, power and
drop rest on typical-only views.

Own checks and hand-off
-----------------------

All five own checks passed: twelve chains of 1,630 to 1,631 flops shifted,
19,553 links traced; no unknown control output after either reset, on RTL
and netlist; SLVT 19.37% of 95,082 placed cells; die and core 1.6000:1 with
554 pins on their edges. The hand-off views were read back in fresh timer
sessions without a warning. The clock report in the hand-off folder::

   domain   sinks   count     min    mean     max  spread   limits
   clk      flops   19288   307.9   326.1   343.8    36.0
   clk      SRAMs      36   290.1   304.2   328.2    38.2
   clk      all     19324   290.1   326.0   343.8    53.8   insertion 380, spread 60
   axi_clk  flops     281   336.5   339.7   344.0     7.5
   axi_clk  SRAMs       0
   axi_clk  all       281   336.5   339.7   344.0     7.5   insertion 450, spread 60

   hold buffers: 12692 cells, 815.62 of 14984.42 um2 of standard-cell area, 5.44% (limit 7%)

The layout picture drawn from this run's GDS equals ``doc/layout.png`` byte
for byte.
