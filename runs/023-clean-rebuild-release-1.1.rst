Run 023: clean rebuild and whole sign-off of release 1.1
========================================================

The layout of release 1.1, whose scan chains are ordered on the built clock
tree (runs 021 and 022), rebuilt from nothing: a fresh clone of commit
d620215 with an empty build folder, on a machine whose build cache was
empty, ran ``make signoff THREADS=8``: synthesis, every layout stage with
the stitch and repair stages, the hand-off views with their read-back, the
whole sign-off run (both modes at SS, TT and FF) and the project's own
checks. It took 41 minutes: 4 for synthesis and the layout stages, 2 for
the hand-off views and their read-back, 33 for the sign-off run and 2 for
the own checks, from the sign-off run on beside the release run (run 024)
on the same build.

Result
------

Every flow figure equals run 022's: 3,770 hold buffers (260.5 um2, 1.80% of
the standard-cell area), 48,494 um2 of design area, flow slack +19.9 ps
(setup) and +4.9 ps (hold), and the same clock report. ``record`` found all
20 figures of ``runs/signoff.csv`` (written from run 022's build) within
2%, and every recorded figure equal. The final DEF's SHA-256 is
``2738b1cf56cc79834b1aa35e3c0eaf5186127551e00cfd38d0721823ae1228a7``, for
later rebuilds to compare against. The last lines::

   PASS  drc          3 of 3 items passed, 1985 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS datca_cim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` had nothing to compare only because the clone stood where the
locked files cannot be found; the release run in the project's own checkout
(run 024) compared them and passed.

Figures
-------

======================================  ============================  ============================
figure                                  release 1.0.1 (run 017)       run 023
======================================  ============================  ============================
setup, func at SS                       +23.0 ps                      +27.4 ps
hold, func and shift at FF              +3.7 ps                       +4.0 ps
setup, shift at SS                      +556.7 ps                     +559.2 ps
sign-off clock skew, latency            32.5 ps, 320 ps               34.4 ps, 320 ps
static IR drop, VDD / VSS               1.26% / 1.02% (estimate)      1.28% / 1.08% (estimate)
DRC                                     0 of 258 rules, 154 of 770    0 of 258 rules, 154 of 770
                                        windows                       windows
power at TT, workload                   225.09 mW, 193.2 of it SRAMs  225.08 mW, 193.2 of it SRAMs
standard cells in it                    31.89 mW (14.2%)              31.88 mW (14.2%)
standard-cell area                      14,984 um2                    14,443 um2
hold buffers                            12,692, 815.6 um2, 5.44%      3,770, 260.5 um2, 1.80%
wire                                    786,290 um                    790,462 um
coverage                                100% lines, 99.1% branches    100% lines, 99.1% branches
mutants, all / control                  30 of 30, 17 of 20            30 of 30, 17 of 20
======================================  ============================  ============================

Hold at FF binds in both modes on the same path, from
``u_power_map.channel[0].new_word[3]`` to the write data of a power-map
SRAM, a functional path that this release did not change. The worst setup
path at SS runs inside estimator lane 2 (``low_square_q[13]`` to
``power[14]``). The mutant draw left control mutants 96, 103 and 111 alive,
all among those that the verification plan shows to change nothing at the
ports.

The command's notes are those of release 1.0.1: the DRC deck ran on 154 of
the die's 770 windows (72,030 markers lie in 15 rules that stock blocks
break too and are not judged); the kit has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins and no device was extracted; with
``scan_en`` held low, 2,155 of the rtl check's 62,366 compare points rest on
20,000 random cycles (2,150 in release 1.0.1); one set of RC rules serves
both corners; SRAM timing, power and IR drop rest on typical-only SRAM views
and are estimates; power comes from a run without cell delays.

Own checks and hand-off
-----------------------

All five own checks of that commit passed: twelve chains of 1,630 to 1,631
flops shifted with the stitch stage's chain file, 19,553 links traced; no
unknown control output after either reset, on RTL and netlist; SLVT 20.87%
of 86,336 placed cells; die and core 1.6000:1 with 554 pins on their edges.
The hand-off views were read back in fresh timer sessions without a warning
(func at SS: setup +20.5 ps, hold +21.7 ps; func at FF: hold +5.0 ps; shift
at FF: hold +10.2 ps). The clock report in the hand-off folder::

   domain   sinks   count     min    mean     max  spread   limits
   clk      flops   19288   306.7   326.7   346.0    39.3
   clk      SRAMs      36   292.1   304.8   331.5    39.4
   clk      all     19324   292.1   326.6   346.0    53.9   insertion 380, spread 60
   axi_clk  flops     281   335.9   339.3   342.9     6.9
   axi_clk  SRAMs       0
   axi_clk  all       281   335.9   339.3   342.9     6.9   insertion 450, spread 60

   hold buffers: 3770 cells, 260.53 of 14442.86 um2 of standard-cell area, 1.80% (limit 7%)

``make hold-classes`` on this build gave run 022's classes: 0 buffers on
hops within a leaf net, 1 within a gate, 109 across gates, 638 on SRAM
inputs, 30 on ports, 2,992 functional.

The physical netlist
--------------------

A sixth own check joined after this commit (``make physical-check``,
commit 4f1efd8): it reads the hand-off's physical netlist against the final
DEF and the cell LEFs. On this build it passed: 840,018 instances, each
with the DEF's master; all 1,680,036 supply pins on their rails; 554 signal
ports, the DEF's pins. It was seen to fail on five damaged copies of the
netlist, one fault each, and on a missing input:

==========================================  =====================================================================
bad input                                   check's line
==========================================  =====================================================================
one scan flop's instance removed            ``the netlist lacks 1 of the DEF's components, such as u_axi_regs...``
that flop's VSS pin on VDD                  ``1 supply pins are not on their rail, such as .../VSS on 'VDD'``
that flop's VDD pin left out                ``1 supply pins are not on their rail, such as .../VDD on ''``
that flop as SDFHx2 instead of SDFHx1       ``1 instances have another master than in the DEF, ...``
the ``scan_en`` port removed                ``ports differ from the DEF's pins: 1 missing, 0 extra, ...``
a netlist path that does not exist          ``check_physical: FAIL, missing input ...``
==========================================  =====================================================================

This compares two delivered views with each other; it is no LVS, since
nothing is extracted from the GDS.

The layout picture
------------------

``doc/layout.png`` was drawn from this run's GDS
(``scripts/layout_picture.py``).
