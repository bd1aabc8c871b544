Run 024: release 1.1
====================

Release 1.1 is the frozen design on the layout of run 023, whose scan
chains are ordered on the built clock tree. In the project's own checkout
at commit 4673738, with the build folder of run 023, ``signoff lock``
passed (none of the 17 locked files changed, no pending row), and
``signoff run signoff/datca_cim.toml -j 8 --release`` ran in 33 minutes,
beside run 023's own sign-off run. No stage of the flow has inputs that
changed in content between run 023's commit (d620215) and this one: the
commits between them add the physical netlist check and change documents
only.

Its last lines::

   PASS  mutants      2 of 2 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 1970 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**Release 1.1 is signed off.** Every check passed or had nothing to judge:
``lock`` with the locked limits and the testbench equal to its locked copy,
both modes at SS, TT and FF, and ``record`` with all 20 figures within 2% of
``runs/signoff.csv``. Every figure of the report equals run 023's, apart
from the time that the rtl check's simulation took; the mutant draw is the
same (30 of 30, and 17 of 20 control mutants, with 96, 103 and 111 alive).

The goals
---------

==========================  =================  ==========================
goal                        bound              run 024
==========================  =================  ==========================
``die_area_um2``            76,149 to 76,151   76,150, pass
``outline_aspect``          1.59 to 1.61       1.6, pass
``bench_release_cycles``    at most 105,315    28,183, pass
release gap                 0                  0, pass
==========================  =================  ==========================

The targets of release 1.1
--------------------------

==========================  ==================  ================  ================
target                      bound               release 1.0.1     release 1.1
                                                (run 017)         (runs 023, 024)
==========================  ==================  ================  ================
hold buffers, clock report  under 3% of cells   5.44%             1.80%
hold at FF, func and shift  at least +3.7 ps    +3.7 ps           +4.0 ps
power at TT, workload       must not rise       225.09 mW         225.08 mW
standard cells in it                            31.89 mW (14.2%)  31.88 mW (14.2%)
specification's targets     SIGNOFF PASS under  SIGNOFF PASS      SIGNOFF PASS
                            ``--release``       (run 019)         (run 024)
==========================  ==================  ================  ================

What the command left out or estimated
--------------------------------------

As in run 023, and stated in the run's own notes: the DRC deck ran on 154
of the die's 770 windows; the kit has no LVS deck, so the GDS's metal and
vias were traced to the cells' pins and no device was extracted; with
``scan_en`` held low, 2,155 of the rtl check's 62,366 compare points rest on
20,000 random cycles; one RC set serves the slow and the fast corner; SRAM
timing, power and IR drop rest on the SRAMs' typical-only views, so they are
estimates; and power comes from a run without cell delays (no glitch power).
