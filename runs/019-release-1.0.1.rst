Run 019: release 1.0.1
======================

Release 1.0.1 is the frozen design on the layout of run 017, rebuilt from a
clean clone, under the corrected locked limits: the ``outline_aspect`` goal
now divides ``die_width_um`` by ``die_height_um``, with the same bounds of
1.59 to 1.61, and ``signoff/pending`` holds no row. The limits and the
testbench were copied from the locked files (commit 47e0e8f); the
testbench equals the release 1.0 one, which is now locked. No stage of the
flow had inputs that changed in content, so ``make gds handoff`` found every
stage up to date on run 017's build, and ``signoff run
signoff/datca_cim.toml -j 8 --release`` ran on that build.

First attempt: record failed
----------------------------

At commit 47e0e8f, in 57 minutes. Every other check passed, goals included,
and ``record`` failed::

   PASS  goals        6 of 6 items passed, 0 s
           note: bench_estimate_cycles = 25618, with no bound
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): outline_aspect
   SIGNOFF FAIL datca_cim (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The corrected goal gives a figure, ``outline_aspect``, that the record did
not have, since the old goal never computed one. The cause was the record,
not the layout: ``signoff run ... --only bench,placement,goals --record``
on the same build (1.7 minutes) wrote the eight figures of those checks to
``runs/signoff.csv``. Seven equalled the recorded ones and the eighth,
``outline_aspect = 1.6``, was added (commit cf45d4a).

Second attempt
--------------

At commit cf45d4a, with the record completed, in 60 minutes. Its last
lines::

   PASS  drc          3 of 3 items passed, 3479 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**Release 1.0.1 is signed off.** Every check passed or had nothing to judge:
``lock`` (none of the 17 locked files changed, no pending row off the
locked list, and the locked limits included), both modes at SS, TT and FF, and ``record``
with all 20 figures within 2% of ``runs/signoff.csv``. The figures equal run
017's: setup +23.0 ps at SS, hold +3.7 ps at FF, 225.09 mW, 786,290 um of
wire. The mutant draw left control mutants 96, 103 and 111 alive (17 of 20
caught), all among those that the verification plan shows to change
nothing at the ports.

The goals
---------

==========================  =================  ==========================
goal                        bound              run 019
==========================  =================  ==========================
``die_area_um2``            76,149 to 76,151   76,150, pass
``outline_aspect``          1.59 to 1.61       1.6 (349.056 / 218.160),
                                               pass
``bench_release_cycles``    at most 105,315    28,183, pass
release gap                 0                  0, pass
==========================  =================  ==========================

What the command left out or estimated
--------------------------------------

As in run 017, and stated in the run's own notes: the DRC deck ran on 154
of the die's 770 windows; the kit has no LVS deck, so the GDS's metal and
vias were traced to the cells' pins and no device was extracted; with
``scan_en`` held low, 2,150 of the rtl check's 62,366 compare points rest on
20,000 random cycles; one RC set serves the slow and the fast corner; SRAM
timing, power and IR drop rest on the SRAMs' typical-only views, so they are
estimates; and power comes from a run without cell delays (no glitch power).
