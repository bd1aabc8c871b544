Release history
===============

Every release of Datca-CIM is the flat block ``datca_cim``. Releases 1.0 to
2.0.1 keep the outline, pins and pin order fixed at RTL freeze (the
specification, section RTL freeze). Releases 1.0 to 1.3.1 were laid out for
677.9 ps (1.475 GHz) and each later one was made on the routed layout of the
one before. Release 2.0 is a new layout of every layer, built for 625.0 ps
(1.6 GHz) and signed off at both grades. Release 3.0 is a compact derivative
in a new, 15% smaller outline at 677.9 ps, release 3.1 a new layout in
that outline with repairs of the sequencer and buffer, and release 3.2 a new
layout in the same outline with release 3.1's pins and one sequencer repair.
A clone of the repository carries no tags, so each release is named by its
commit.

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 28 18

   * - release
     - commit
     - change
     - runs
     - figures
   * - 1.0
     - 4ff5b10
     - The frozen design on the layout of run 014, with the scan chains
       stitched by location.
     - 013 and 014 (layout), 017 (clean rebuild), 018 (release run, not
       signed off)
     - Release 1.0
   * - 1.0.1
     - 557c19c
     - Release 1.0's layout under the corrected locked outline goal.
     - 019 (signed off)
     - Release 1.0.1
   * - 1.1
     - e536894
     - Scan chains ordered on the built clock tree. Hold buffers fall from
       5.44% to 1.80% of the cell area.
     - 020 to 022 (decided), 023 (clean rebuild), 024 (signed off)
     - Release 1.1
   * - 1.2
     - 41a2c0c
     - ``ERASED`` at 0x030, added as a functional ECO on release 1.1's routed
       layout.
     - 027 and 028 (decided), 029 (clean rebuild), 030 (signed off), 031
       (clean rebuild of the release commit)
     - Release 1.2
   * - 1.3
     - 480f1d0
     - 90 groups of spare cells placed into release 1.2's routed layout.
     - 032 (decided), 034 (clean rebuild), 035 (signed off)
     - Release 1.3
   * - 1.3.1
     - 480f1d0
     - ``PARAM`` layout revision 1 and ``ERRORS`` saturation, made on release
       1.3's layout in metal and vias only.
     - 033 (decided), 034 (clean rebuild), 035 (signed off)
     - Release 1.3.1
   * - 2.0
     - 55a7b97 (release commit; run 040 at fd4d619)
     - Releases 1.2 and 1.3.1 folded into the RTL, one new layout for
       1.6 GHz with spare groups that carry a tie-high, signed off at
       1.6 GHz and at 1.475 GHz.
     - 036 (release 1.3.1 re-timed at 625 ps), 037 to 039 (decided, 039
       recorded), 040 (signed off), 042 (clean rebuild)
     - see the README

   * - 2.0.1
     - f759ad2 (release commit, run 048)
     - ``BYPASS`` (``CONTROL`` bit 3) and ``PARAM`` layout revision 1, made
       on release 2.0's layout in metal and vias only, with a spare flop for
       the new register.
     - 043 (mutant tests), 044 and 045 (bypass tests), 046 (layout), 047
       (recorded), 048 (signed off), 049 (clean rebuild)
     - see the README
   * - 3.0
     - ce94ec7 (release commit, run 056)
     - Compact derivative: release 2.0.1's bypass in the RTL, ``PARAM``
       0x00003008, a new layout in a die of 64,564 um2 (84.8% of release
       2.0's) at 1.475 GHz.
     - 050 (floorplan trial), 051 to 053 (decided, 053 recorded), 054
       (release 2.0 rebuilt from f759ad2), 055 (CI), 056 (signed off), 057
       (clean rebuild)
     - Release 3.0
   * - 3.1
     - ec6d863 (release run 064; recorded at e433806, run 062; layout from
       ff724ee)
     - Four sequencer and buffer repairs, ``scan_en`` timed in shift mode,
       the last repair stage's router count, the locked cells setting of
       78,000; a new layout in release 3.0's outline.
     - 059 (probe), 060 (constraint probe), 061 (stopped), 062 (signed
       off), 063 (CI), 064 (release run)
     - see the README
   * - 3.2
     - 1a68af3 (release run 068; recorded at f184b41, run 066)
     - A CRS symbol opens a record and counts in ``SKIPPED`` only at the
       first ``fft_first`` of its tag; a new layout in release 3.1's
       outline with release 3.1's pins.
     - 065 (free-pin layout, not signed off), 066 (signed off), 067 (CI),
       068 (release run)
     - see the README

``PARAM`` tells the layouts apart in software (the interface specification,
section Registers), except releases 3.0, 3.1 and 3.2, which all read
0x00003008.

Release 1.0
-----------

Release 1.0 is the frozen design on the layout of runs 013 and 014. Run 017
rebuilt it from a clean clone with ``make signoff``, and its final DEF equals
run 014's byte for byte. The release run on that build (run 018) gave SIGNOFF
FAIL on one goal alone. The locked ``outline_aspect`` goal divided
``width_um`` by ``height_um``, and the sign-off command measures no figures
of those names. Release 1.0 was therefore not signed off. The fault lay in
the locked limits, not in the layout, whose die is 1.6000:1 (run 017).

Release 1.0.1
-------------

Release 1.0.1 is the same layout under the corrected goal, which divides
``die_width_um`` by ``die_height_um`` with the same bounds of 1.59 to 1.61.
Its release run (run 019) on run 017's build first failed on ``record``,
which lacked the new ``outline_aspect`` figure. Once the record was
completed, it gave **SIGNOFF PASS** with 29 checks passed.

=======================  ===================  ==============================
target                   limit                release 1.0.1 (runs 017, 019)
=======================  ===================  ==============================
setup at SS, func        >= 0 at 677.9 ps     +23.0 ps
hold at FF               >= 0                 +3.7 ps
shift setup at SS        >= 0 at 200 MHz      +556.7 ps
insertion, ``clk``       380 ps               290.1 to 343.8 ps
insertion, ``axi_clk``   450 ps               336.5 to 344.0 ps
spread per domain        60 ps                53.8 ps (``clk``), 7.5 ps
                                              (``axi_clk``)
hold buffers             under 7%             12,692, 5.44% of 14,984 um2
SLVT share               at most 25%          19.37% of placed cells
static IR drop           2% per rail          VDD 1.26%, VSS 1.02%
                                              (estimate)
DRC                      0                    0 of 258 rules on 154 of 770
                                              windows
die area, aspect         76,149 to 76,151     76,150 um2, 1.6
                         um2, 1.59 to 1.61
release of a symbol      105,315 cycles       28,183 cycles, no gap
coverage, mutants        90%; 85% / 70%       100% lines, 99.1% branches;
                                              30/30, 17/20
power at TT, workload                         225.09 mW, 193.2 mW of it
                                              SRAMs (estimate)
routed wire                                   786,290 um
=======================  ===================  ==============================

Run 025 rebuilt release 1.0.1 from its commit with an empty build folder,
with its 12,692 hold buffers.

Release 1.1
-----------

Release 1.1 changes the layout and not the RTL. The scan chains are ordered
on the built clock tree, in a stitch stage between the tree and hold repair,
so that consecutive flops share a leaf buffer or clock gate and a hop
between leaves goes to one at most 3 ps later (the specification, section
Clocking and test). Run 020 found three quarters of release 1.0.1's hold
buffers on scan hops between clock gates. Runs 021 and 022 tried two orders
on the tree, and run 022's became the release's.

Run 023 rebuilt every stage from a clean clone of d620215 with an empty
build folder and ran ``make signoff`` in 41 minutes, with SIGNOFF PASS and
every own check passing. The release run (run 024) on that build, at
4673738, gave **SIGNOFF PASS** with 29 passed. No stage's inputs changed
between the two commits. Later commits shared code between the layout
stages and rebuilt the layout equal byte for byte to run 023's (run 026).

==============================  =====================  ======================
figure                          release 1.0.1          release 1.1 (run 023)
                                (run 017)
==============================  =====================  ======================
hold buffers, all               12,692, 815.6 um2,     3,770, 260.5 um2,
                                5.44% of cell area     1.80%
hold buffers on scan hops /     9,449 / 650 / 37 /     110 / 638 / 30 /
SRAM inputs / ports /           2,556 (run 020)        2,992
functional
standard-cell area              14,984 um2             14,443 um2
setup at SS, func (sign-off)    +23.0 ps               +27.4 ps
hold at FF, func and shift      +3.7 ps                +4.0 ps
routed wire                     786,290 um             790,462 um
power at TT, workload           225.09 mW, standard    225.08 mW, standard
                                cells 31.89 mW         cells 31.88 mW
==============================  =====================  ======================

The targets of the specification, with the flow's own figures marked
``(flow)`` (the layout stages' timer with the routed parasitics read back):

=========================  =========================  =============================
target                     limit                      release 1.1 (run 023)
=========================  =========================  =============================
setup at SS, 5% OCV, 20    >= 0 at 677.9 ps           +27.4 ps (sign-off), +19.9 ps
ps uncertainty                                        (flow)
hold at FF, 8 ps           >= 0                       +4.0 ps (sign-off), +4.9 ps
uncertainty                                           (flow)
shift mode at 200 MHz      >= 0                       setup +559.2 ps, hold +4.0 ps
insertion, ``clk`` /       380 / 450 ps               292 to 346 / 336 to 343 ps
``axi_clk`` at SS
skew per domain, SRAM      60 ps                      53.9 ps ``clk``, 6.9 ps
pins counted                                          ``axi_clk``; sign-off skew
                                                      34.4 ps
hold buffers               under 7% of cell area,     1.80%
                           under 3% from release 1.1
SLVT share                 at most 25% of cells       20.9% of placed cells, 20.7%
                                                      at synthesis
outline                    1.6:1, 63% starting        die 349.056 x 218.160 um
                                                      (76,150 um2), 1.6000:1, 62.6%
pins                       clocks southwest, ``fft``  as planned, 554 pins
                           and ``eq`` north, ``dm``
                           east, ``s_axi`` south
layers                     signals M1 to M7, power    no signal above M7
                           M8 and M9
static IR drop             2% per rail                VDD 1.28%, VSS 1.08%
                                                      (estimate)
DRC, LVS                   0                          0 of 258 rules on the sampled
                                                      windows, no opens or shorts
release, last FFT tone to  105,315 cycles             28,183 cycles, no gap
last element
estimation of one CRS      about 25,600 cycles        25,618 cycles
symbol
weighting, buffer read to  10 cycles                  10 cycles (unit bench
``dm_data``                                           assertion)
cells at 8 lanes           about 78,000, corrected    76,959, 36 of them macros
                           to 77,000 at RTL freeze
scan chains                12, within 2% of each      1,630 to 1,631 flops, shift
                           other                      simulated, 19,553 links
                                                      traced
coverage, mutants          90%; 85% / 70%             100% lines, 99.1% branches;
                                                      30/30, 17/20
power at TT, workload      must not rise              225.08 mW, 193.2 mW of it
                                                      SRAMs (estimate)
=========================  =========================  =============================

The sign-off command's size check holds the synthesized netlist to 1.5 times
the locked ``cells`` setting of 156,000, that is 234,000 cells. The setting
is twice the planned size and admits far more than the 4 to 10 lanes that
the statement of work accepts, so it misstates the planned size. It is kept
as locked and stands in ``signoff/pending`` as ``limit_cells``, a key of our
own that names no check. The table sets the measured count against the
planned size.

Open at release 1.1:

* Hold at FF is +4.0 ps against the bar of +3.7 ps, on a functional path
  into a power-map SRAM that this release did not change. Power fell by
  0.01 mW, because the buffers that left sat on ``SI`` pins that switch
  little (run 022).
* The routed wire grew by 4,172 um although the scan hops shrank by
  6,841 um (+1,572 um on nets into ``SI`` pins or hold buffers, +350 um on
  clock nets, +2,250 um elsewhere), and the functional hold buffers rose from
  2,556 to 2,992. The rise is no change of class. 557 of them sit on drivers
  that had no hold buffer in release 1.0.1, where flops moved and clock
  arrivals at FF shifted by up to 4 ps, but neither was traced net by net
  (run 025).
* The supply-fault count sees a grid that is cut in two, not a missing strap
  that leaves it connected (run 016).
* The hand-off's physical netlist is compared with the final DEF and the
  cell LEFs by an own check, but no LVS was run against it, since the kit has
  no LVS deck.

Release 1.2
-----------

Release 1.2 adds one status register, ``ERASED`` at 0x030, as a functional
ECO on release 1.1's final routed layout. Release 1.1's RTL, testbench,
model, cases, constraints and layout scripts stayed as they were, so ``make``
still rebuilt release 1.1's final DEF equal to run 023's (SHA-256
``2738b1cf...28a7``, runs 027 and 029). The RTL, model, testbench and case
changes were patches in ``eco/``, which ``make patched`` applied to a copy in
``build/patched``.

The ECO
~~~~~~~

The patched RTL was synthesized with release 1.1's script. Synthesis does
not keep the gates of unchanged logic, so only registers were matched by
name: the 33 new flops and the new clock gate, and the 32 ``s_axi_rdata``
flops whose fan-in the patch changes. These were named in the Makefile
(``ECO_CHANGED``) rather than found. ``scripts/eco_patch.py`` copied their
fan-in cones from the new netlist into the routed database as a plan:

* A cone input joined the same register's output net in the layout, or the
  copy of that net behind the buffer nearest to the new cell, but never a
  net that drives an output port. A register that changed polarity between
  the two synthesis records stopped the plan.
* A new gate whose function and inputs an existing cell already had reused
  that cell's output.
* The old ``s_axi_rdata`` cones lost every cell left without a load.
* Each new cell started at the mean place of the cells it connects to.
* The new clock gate joined the ``clk`` net of the nearest existing gate
  that drives one leaf buffer with 16 flops or more, took that gate's cell
  and got a leaf buffer of the same cell. ``erased_event`` joined the leaf
  net of the nearest flop that hangs on the tree without a gate.
* The new flops became scan flops, in runs of at most 17 after the nearest
  pair of ``clk`` flops in a chain.

``flow/functional_eco.tcl`` then removed the fill, applied the plan and
legalized the new cells with every start cell locked. Setup and hold repair
at global route could only buffer or size on the nets that the patch
touched. Every net whose pins changed lost its wires and was routed again,
and fill, the GDS and the hand-off views followed as in release 1.1. The
chains grew from 1,630 or 1,631 flops to 1,630 to 1,646, a spread of 1.0%
of the mean, inside the floorplan check's 2%.

The ECO had three checks of its own, each seen to fail once on a bad input
(run 029). The plan stopped when a register's polarity differed between the
two synthesis records, ``make eco-except-check`` failed when the ECO's
configuration did not list exactly the cells that the plan swept, and
``make patched`` failed on a patch that did not apply.

================================  ===============  ===========  ===================
item                              estimate (run    goal         measured (run 028)
                                  027)
================================  ===============  ===========  ===================
cells added                       416              at most 624  467, 51 of them
                                                                timing repair's
cells reused from the layout      235
cells removed (read-data cones)   241              at most 241  241
start cells moved                 0                0            0
nets rerouted                     1,055 with       at most      1,122
                                  changed pins     2,110
================================  ===============  ===========  ===================

The first ECO layout (run 027) clocked ``erased_event`` from a leaf below the
weighting stage-7 gate. The ``equiv`` and ``rtl`` checks caught it, and of
the bench runs on that netlist only backpressure did. The second layout was
recorded with SIGNOFF PASS (run 028). Run 029 rebuilt both layouts from a
clean clone with ``make signoff`` in 69 minutes, both final DEFs byte for
byte, and the own checks passed once the ECO's clock report made its own
folder (f72ad46). The release runs (run 030) at f72ad46 gave **SIGNOFF PASS**
for release 1.1's configuration (29 passed) and the ECO's (30 passed, with
``lock``, ``frozen``, ``goals`` and ``record``). Run 031 repeated the clean
rebuild at the release commit with the same results.

Targets where release 1.2 differs from release 1.1 (every other target as
in release 1.1):

===========================  ==========================  ===========================
target                       limit                       release 1.2 (run 028)
===========================  ==========================  ===========================
setup at SS                  >= 0 at 677.9 ps            +21.1 ps (sign-off), +17.7
                                                         ps (flow)
hold at FF                   >= 0                        +3.96 ps (sign-off), +4.9
                                                         ps (flow)
insertion, ``clk`` /         380 / 450 ps                292.1 to 346.0 / 337.3 to
``axi_clk``                                              344.1 ps
spread per domain            60 ps                       53.9 ps ``clk``, 6.8 ps
                                                         ``axi_clk``; sign-off skew
                                                         34.3 ps
hold buffers                 under 3%                    3,768, 1.80%
SLVT share                   at most 25%                 20.8% of placed cells
outline, pins, pin order     frozen                      unchanged
cells                        77,000                      77,185 synthesized; the
                                                         layout holds release 1.1's
                                                         less 241, plus 467
scan chains                  within 2%                   1,630 to 1,646 flops
                                                         (1.0%), 19,586 links
                                                         traced
``ERASED`` exact at each     every read                  121, 221 and 64 reads in
address handshake                                        mid-traffic pass in
                                                         workload, backpressure and
                                                         resets
coverage, mutants            90%; 85% / 70%              100% lines, 99.1% branches;
                                                         30/30, 18/20
power at TT, workload                                    225.09 mW (release 1.1
                                                         225.08 mW)
routed wire                                              797,965 um
===========================  ==========================  ===========================

Open at release 1.2:

* The wrap of ``ERASED`` was covered by the model test alone, since 2\
  :sup:`32` erasing transfers take about 2.9 s of the block's time and no
  port loads the count. Release 1.3.1's boundary run closed this.
* Setup at SS fell from +27.4 to +21.1 ps, on a configuration path into the
  sequencer whose net behind the first inverter the patch touched, and the
  routed wire grew by 7,503 um. Neither was traced net by net (run 028).
* Timing repair in the ECO stage ran on global-route parasitics that gave
  the patch's own nets no wire. The routed and extracted layout meets
  timing, but the repair did not see the new paths' wires.
* The design review's suggestion of one OR term a read-data bit, smaller
  than the copied cones, was not taken.

Release 1.3
-----------

The layouts of releases 1.1 and 1.2 hold no spare cells, so after tape-out
any change would have needed new masks from the transistors up. Release 1.3
is release 1.2's routed layout with 90 groups of spare cells (2,070 cells,
23 to a group with its tie-low) in its free sites, and no RTL change.
``scripts/spare_plan.py`` chose the centers and ``flow/spare.tcl`` placed
the groups with every start cell locked, routed only the tie nets and
filled (the specification, section Spare cells). Legalization moved 45
spare cells by up to 6.5 um. The first stage run named each tie net after
its tie cell, which broke the read-back of the hand-off SPEF, so the nets
are named ``spare_gNNN_low``.

The ``[frozen]`` table of release 1.3's configuration kept ports, pins, pin
order, outline, placement, clock tree and logic against release 1.2's final
database, and listed only the spare and tie cells under ``except``.

=============================  =================  =================  =================
target                         limit              release 1.2 (run   release 1.3 (run
                                                  028)               032)
=============================  =================  =================  =================
spare cells, of the            1.0% to 2.0%       none               2,070, 1.518%
standard-cell area
register to a complete group   at most 30 um                         27.05 um worst
cells added / removed /                           467 / 241 / 0 / 0  2,070 / 0 / 0 / 0
moved / resized
nets rerouted (sign-off)                          1,122              134
setup at SS (sign-off)         >= 0               +21.1 ps           +21.1 ps
hold at FF (sign-off)          >= 0               +3.96 ps           +3.96 ps
hold buffers                   under 3%           3,768, 1.80%       3,768, 1.77%
insertion and spread                              292.1 to 346.0     the same
                                                  ps, 53.9 ps
power at TT, workload          within 0.5 mW of   225.09 mW          225.093 mW
                               release 1.2
routed wire                                       797,965 um         799,089 um
IR drop, VDD                   2%                 1.28%              1.28%
=============================  =================  =================  =================

Run 032 recorded release 1.3 with SIGNOFF PASS. Run 034 rebuilt it with the
other three layouts, and its release run (run 035) gave **SIGNOFF PASS**
with 30 passed.

Release 1.3.1
-------------

Release 1.3.1 changes two register reads and nothing else that the ports
show. ``PARAM`` gets the layout revision 1 in bits 11:8, a constant beside
the lane count in the read multiplexer's term for 0x004, so only bit 8 of
that term changes, from a constant 0 to a constant 1. ``ERRORS`` holds at
0xFFFFFFFF through a new term in its clock gate enable (the specification,
section Status). Both were made on release 1.3's layout in metal and vias
only. The RTL, model, testbench and case changes were patches in
``eco/metal/``, applied after release 1.2's by ``make metal-patched``, to a
copy in ``build/metal``.

The plan of ``scripts/metal_patch.py`` found two changed points, the data
pin of ``s_axi_rdata[8]`` and the enable of the ``ERRORS`` clock gate, and
gave its estimate before the first layout run. The nearest groups ran out of
``OR4x1``, so the patch was synthesized again without that kind. The all-ones
detect of the 32 count bits takes most of the spares, as NOR2 cells on pairs
of the flops' inverted outputs and AND4 cells above them. The spares used
are 12 ``NOR2x1``, 7 ``INVx1``, 6 ``AND4x1``, 3 ``AO21x1``, 2 ``OR2x2``, 1
``AND2x2``, 1 ``AO22x1`` and 1 ``NAND2x1``.

=====================================  ==========  ===========  ====================
item                                   estimate    goal         measured (run 033)
=====================================  ==========  ===========  ====================
spares used                            33          at most 49   33, in 7 groups
nets whose pins change                 87          rerouted at  87 by the stage, 98
                                                   most 174     by sign-off
layout nets that the patch reads       45                       45
farthest spare from its pins' mean     41.0 um     at most      41.0 um
                                                   60 um
cells added, removed, moved, resized   0           0            0
=====================================  ==========  ===========  ====================

=================================  =====================  =====================
figure                             release 1.3 (run 032)  release 1.3.1 (run
                                                          033)
=================================  =====================  =====================
setup at SS, func (sign-off)       +21.1 ps               +21.0 ps
hold at FF (sign-off)              +3.96 ps               +3.97 ps
hold buffers                       3,768, 1.77%           3,768, 1.77%
``clk`` insertion and spread       292.1 to 346.0 ps,     the same
                                   53.9 ps
``axi_clk`` insertion and spread   337.3 to 344.1 ps,     337.3 to 344.3 ps,
                                   6.8 ps                 7.0 ps
register to a complete group       27.05 um worst         54.11 um worst, 799
                                                          beyond 30 um
power at TT, workload              225.093 mW             225.094 mW
routed wire                        799,089 um             800,940 um
IR drop, VDD                       1.28%                  1.28%
synthesized cells                  77,185                 77,199
=================================  =====================  =====================

Run 033 recorded release 1.3.1 with SIGNOFF PASS. Run 034 rebuilt it with
the other layouts, and its release run (run 035) gave **SIGNOFF PASS** with
30 passed. At that commit ``make metal-boundary-bench`` ran the boundary
run, which reached ``ERRORS`` saturation and the ``ERASED`` wrap in both
simulators.

Open at releases 1.3 and 1.3.1:

* The plan refuses a change that needs a new register, so the use of a spare
  register or clock gate is planned but not scripted or tried.
* No timing repair with spares is scripted. Release 1.3.1 needed none.
* The changed points and the layout nets that the patch reads are found by
  simulation with biased random values, with no proof of each match. Only
  the equivalence of the final netlist proves the result.
* The group's mix follows the kinds that release 1.2's ECO used, not their
  counts. A change of that size would need about 33 groups near one unit.
* The 30 um reach ignores macros in the way, and a group had no tie-high,
  so a patch that needs a constant 1 stopped the plan.
* After release 1.3.1, 799 registers are farther than 30 um from a complete
  group, because seven groups gave up some of their cells.
* A mutant that makes ``ERRORS`` wrap again is caught only by the boundary
  run, which the sign-off command's mutant check does not run.
* Sign-off counts 11 more nets rerouted than the stage rerouted, and the
  latest ``axi_clk`` arrival moved by 0.2 ps. Neither was traced.

Release 2.0
-----------

Release 2.0 folds releases 1.2 and 1.3.1 into the RTL, model, testbench and
cases (8aada7f). ``ERASED``, the ``ERRORS`` saturation and ``PARAM``'s new
release field are ordinary RTL, and ``PARAM`` reads 0x00002008 at 8 lanes.
The layout is new in every layer, synthesized and laid out for 625.0 ps, and
holds spare groups with a tie-high beside the tie-low, placed by a stage of
the main flow between routing and the last timing repair. The same layout is
signed off at 1.6 GHz and at 1.475 GHz. Run 036 re-timed release 1.3.1 at
625 ps and set the plan for the grade (the specification, section The 1.6
GHz grade). Runs 037 to 039 closed it, and run 040 signed it off at both
grades. The figures of release 2.0 are in the README.

Release 2.0.1
-------------

Release 2.0.1 adds the weighting bypass (``CONTROL`` bit 3) to release 2.0
in metal and vias alone. The change is a set of patches in ``eco/metal/``
(RTL, model, testbench and cases) on a copy of release 2.0's sources, and
release 2.0's RTL, layout and layout scripts stay as they were. The
metal-only plan now takes a new register from a spare flop on a leaf of its
clock, keeps a changed point's old input where one added term suffices,
and the layout stage repairs missed paths of the change with spare delay
cells in rounds. The plan used 7 spares in 3 groups and 21 nets (run 046),
and both grades were recorded in run 047 and signed off in run 048. Run 049
rebuilt both releases from a clean clone and signed off all four
configurations. The
masks that change are M2 to M7 and V1 to V6 (the integration notes,
section Release 2.0.1 for the chip).

In the same release the three mutants that survive release 2.0's bench were
worked through again (run 043). None of them can be seen at a port or
register, the new ``neighbors`` run covers the one case in which mutant 96
feeds other words, and the verification plan lists all three as misses.
The locked ``cells`` figure is now read as a ceiling at twice the size
estimate rather than a misstated size, so ``limit_cells`` left
``signoff/pending``, which is now empty and gone.

Release 3.0
-----------

Release 3.0 is the same function in a die of 321.408 x 200.880 um, 84.8% of
release 2.0's, for a smaller slot in the chip's floorplan, at 1.475 GHz
alone. Release 2.0.1's bypass patches are folded into the RTL, model,
testbench and cases, so ``BYPASS`` is a scan flop in a chain, and ``PARAM``
reads 0x00003008. The floorplan was planned from the rolled-in netlist
first (the specification, section Release 3.0: compact derivative) and
reviewed before its layout counted (the design review, section Review of
the compact floorplan). The area came from narrower channels (8.64 um for
14.04 um) and field gap (4.32 um for 12.96 um) and from a shorter die; the
first floorplan closed, so no second or third was needed. Run 050 tried it on
release 2.0's netlist, run 051 laid out the rolled-in netlist, run 052 gave
the last repair a hold margin of 5 ps, and run 053 mended a slew that the
hold repair left and was recorded. Run 056 signed it off at ce94ec7, and
run 057 rebuilt it from a clean clone of that commit byte for byte and
passed the sign-off and every own check in 27 minutes. The figures of
release 3.0 are in the README.

=============================  ====================  ====================
figure                         release 3.0 (053)     release 2.0 at
                                                     1.475 GHz (040)
=============================  ====================  ====================
die                            64,564 um2            76,150 um2
starting utilization           73.5%                 62.6%
setup at SS / hold at FF       +23.7 / +8.8 ps       +56.6 / +3.8 ps
power at TT, workload          224.56 mW             225.94 mW
standard-cell power            31.37 mW              32.74 mW
IR drop, VDD / VSS             1.33% / 1.18%         1.30% / 0.81%
hold buffers                   2.41%                 1.48%
=============================  ====================  ====================

Release 3.1
-----------

Release 3.1 repairs four faults of release 3.0's sequencer and buffer, each
with a top-level case that failed on release 3.0's RTL (the verification
plan, section Runs). Beats outside a carrier symbol are dropped instead of
leaving under a stale tag, a first beat waits while the 16 segments are in
use instead of merging into the segment before it, records retire in any
order once their entries are released, and a CRS symbol that finds the table
full counts once. The constraints now time ``scan_en`` in shift mode, and
the layout flow repairs its hold. The last repair stage carries the spare
stage's router markers when it makes no repair, and every stage stops on a
missing router report. The locked limits set the cells bar to the planned
78,000. A fresh review of the repaired rules found seven faults, six of them
wording now corrected (the design review, section Review of the sequencer
repairs).

The layout is new in every layer, in release 3.0's outline, from the same
scripts and settings. Run 059 laid the repaired RTL out as a probe, run 060
timed ``scan_en`` on release 3.0's layout, run 061 stopped on the bench-run
count, and run 062 signed it off (``--record``, SIGNOFF PASS, 28 passed).

=============================  ====================  ====================
figure                         release 3.1 (062)     release 3.0 (053)
=============================  ====================  ====================
setup at SS / hold at FF       +26.0 / +8.3 ps       +23.7 / +8.8 ps
setup at SS, shift             +349.6 ps             +556.2 ps
``clk`` spread                 54.3 ps               43.5 ps
power at TT, workload          224.92 mW             224.56 mW
standard-cell power            31.74 mW              31.37 mW
IR drop, VDD / VSS             1.85% / 1.29%         1.33% / 1.18%
hold buffers                   2.43%                 2.41%
synthesized standard cells     74,378                73,295
=============================  ====================  ====================

Release 3.0 is rebuilt from its release commit ce94ec7 (run 057). Its
``signoff/datca_cim_compact.limits.toml`` sets cells to 156,000 and the lock
now holds 78,000, so a lock check there inside the project folder must fail
on that file; this was not run.

Release 3.2
-----------

Release 3.2 mends one more case of the rule that a CRS symbol opens a record
only at its first ``fft_first``. In release 3.1 a skipped record that was
passed and retired between its symbol's two first tones was opened again at
the second, and the symbol counted twice in ``SKIPPED``; now only the first
``fft_first`` of a tag opens a record or counts. The top-level run
``records`` has a third part that fails on release 3.1's RTL (``SKIPPED``
2 for 1) and passes (the verification plan, section Runs).

The layout is new, in release 3.1's outline, from the same scripts and
settings, and the floorplan now holds every signal pin at release 3.1's
position, so the LEF abstract is byte for byte release 3.1's. Run 065 laid
the mended RTL out once with the pin placer, which moved 478 of the 554
pins, and run 066 signed off the layout with the held pins (``--record``,
SIGNOFF PASS, 28 passed).

=============================  ====================  ====================
figure                         release 3.2 (066)     release 3.1 (062)
=============================  ====================  ====================
setup at SS / hold at FF       +28.1 / +4.6 ps       +26.0 / +8.3 ps
setup at SS, shift             +568.3 ps             +349.6 ps
``clk`` spread                 43.5 ps               54.3 ps
power at TT, workload          225.79 mW             224.92 mW
standard-cell power            32.60 mW              31.74 mW
IR drop, VDD / VSS             1.57% / 1.30%         1.85% / 1.29%
hold buffers                   1.92%                 2.43%
synthesized standard cells     74,004                74,378
=============================  ====================  ====================

Release 3.1 is rebuilt from its release commit ec6d863.

What the sign-off runs left out
-------------------------------

The sign-off runs of releases 1.0.1, 1.1 and 1.2 noted the same limits: the
DRC deck ran on 154 of the die's 770 windows, the kit has no LVS deck (metal
and vias were traced to the cells' pins, with no device extraction), one RC
set serves both corners, and SRAM timing, power and drop rest on the SRAMs'
typical-only views, so those figures are estimates. Power comes from a run
without cell delays, so it holds no glitch power. With ``scan_en`` held low,
2,150 to 2,155 of the rtl check's 62,366 compare points rested on random
cycles in releases 1.0.1 and 1.1, and 2,146 of 62,465 in release 1.2. The
records of releases 1.3 and 1.3.1 (runs 032 to 035) do not repeat these
notes.

Rebuilding a release
--------------------

Releases 1.1 to 1.3.1 are rebuilt from commit 480f1d0, the release commit
of releases 1.3 and 1.3.1, whose Makefile still holds all four layouts. In a
clean clone at that commit, ``make signoff`` builds each layout with its
hand-off views, runs each configuration's sign-off and runs each layout's
own checks:

=======  ============================  ==================================  ===========================
release  layout                        configuration                       built by
=======  ============================  ==================================  ===========================
1.1      ``build/flow/eco``            ``signoff/datca_cim.toml``          ``make handoff``
1.2      ``build/patched/flow/eco``    ``signoff/datca_cim_eco.toml``      ``make eco-handoff``
1.3      ``build/spare/flow/eco``      ``signoff/datca_cim_spare.toml``    ``make spare-handoff``
1.3.1    ``build/metal/flow/eco``      ``signoff/datca_cim_metal.toml``    ``make metal-handoff``
=======  ============================  ==================================  ===========================

Run 034 did this from a clean clone of 440a33a in 120 minutes, with the
sign-off runs on 12 threads (``SIGNOFF_THREADS=12``). Every final DEF
equalled the signed-off one byte for byte, all four configurations gave
SIGNOFF PASS and every own check passed. Releases 1.1 and 1.2 can also be
rebuilt from 41a2c0c (run 031).

In a clone at 480f1d0, ``signoff lock`` read LOCK FAIL when release 2.0
was current, with 3 of the 10 locked files missing or changed:
``signoff/datca_cim_fast.limits.toml``, ``tb/datca_cim_boundary_tb.sv`` and
``tb/datca_cim_tb.sv``. The locked limits and testbench follow the current
release. No other check was run in that clone.

Releases 2.0 and 2.0.1 are rebuilt from f759ad2, release 2.0.1's release
commit. Its Makefile builds release 2.0's layout and release 2.0.1's
metal-only layout, and ``make signoff`` in a clean clone runs their four
configurations and the own checks of both (run 049, 119 minutes). Release
2.0's final DEF was rebuilt there byte for byte again in run 054. Main no
longer builds either layout, because its RTL carries the bypass and its
flow lays out the compact outline, though ``OUTLINE=release-2.0`` still
gives release 2.0's floorplan from main's netlist. In a clone of f759ad2
inside the project folder, ``signoff lock`` reads LOCK FAIL with 2 of the 5
locked files missing or changed (``signoff/datca_cim_compact.limits.toml``
and ``tb/datca_cim_tb.sv``), because the lock follows release 3.0. A clone
outside the project folder reads the lock as not applicable.
