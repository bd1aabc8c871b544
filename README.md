# Datca-CIM

Datca-CIM is the CRS interference-mitigation unit of a 5G modem's DSS
receiver. On carriers shared with LTE, it estimates the interference that
neighbor LTE cells' CRS tones put on NR data elements, from the raw FFT output
of four antennas, and scales down or erases the LLR weights of the elements
they hit before the demapper. It is one flat ASAP7 block, `datca_cim`, clocked
at 1.475 GHz (677.9 ps), with 36 SRAM macros and 76,959 synthesized cells
at eight estimator lanes in release 1.1, 77,185 with release 1.2's
`ERASED` counter, and 77,199 with release 1.3.1's function change. Release
1.3 adds 2,070 spare cells for changes in metal alone, and release 1.3.1 is
the first such change.

![Routed layout of datca_cim](doc/layout.png)

The routed layout of release 1.3.1, 349 x 218 um, drawn from its GDS of
run 033 by `scripts/layout_picture.py`: pilot-store SRAMs in blue in the
west, the power map in green in the middle, the equalizer buffer in orange
in two groups in the east, standard cells in grey by density with the
estimator lanes between the blue and green fields, and signal routing
faint. The 90 spare groups of release 1.3 are the purple marks, and the 33
spares that release 1.3.1's metal change used are the red dots, in seven
groups between the power map and the equalizer buffer, near the sequencer's
`ERRORS` counter and the AXI read data. The M8/M9 grid is not drawn.

The specification is `doc/spec.rst` (function, arithmetic, floorplan, clock
tree, RTL freeze and the ECO of release 1.2), the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` holds the design reviews.
`doc/verification.rst` and `doc/model.rst` describe the testbench and the
reference model, and `doc/integration.rst` the hand-off views and what the
chip must provide.

## Releases 1.3 and 1.3.1

Release 1.3 is release 1.2's routed layout with 90 groups of spare cells
placed in its free sites (spec, Release 1.3: spare cells). A group holds a
scan register, a clock gate, gates for counters, compares and read-data
terms, buffers and hold cells, 22 spares and one tie cell, with inputs tied
low and outputs open. `scripts/spare_plan.py` chooses the group centers so
that every register is close to a group, and `flow/spare.tcl` places them
with every start cell locked, routes only the tie nets, and fills. No RTL
changes. Release 1.3.1 changes two register reads in metal and vias alone:
`PARAM` bits 11:8 read the layout revision (1), and `ERRORS` holds at
0xFFFFFFFF. The RTL, model, bench and case changes are patches in
`eco/metal/`, which `make metal-patched` applies after release 1.2's to a
copy in `build/metal`. `scripts/metal_patch.py` finds the changed points,
resynthesizes the patched logic between them and the layout's own nets onto
the spare kinds, and maps each gate onto the nearest free spare;
`flow/metal.tcl` rewires those spares and routes only the nets whose pins
changed.

Four layouts are signed off, each under its own configuration:

| layout | configuration | built by | signed off |
|---|---|---|---|
| release 1.1, `build/flow/eco` | `signoff/datca_cim.toml` | `make handoff` | runs 023 and 024; runs 029 and 030 |
| release 1.2, `build/patched/flow/eco` | `signoff/datca_cim_eco.toml` | `make eco-handoff` | runs 028, 029 and 030 |
| release 1.3, `build/spare/flow/eco` | `signoff/datca_cim_spare.toml` | `make spare-handoff` | run 032 (recorded), run 034, run 035 (`--release`) |
| release 1.3.1, `build/metal/flow/eco` | `signoff/datca_cim_metal.toml` | `make metal-handoff` | run 033 (recorded), run 034, run 035 (`--release`) |

Run 034 rebuilt all four layouts from a clean clone with `make signoff` in
120 minutes: every final DEF equals the signed-off one byte for byte, all
four configurations gave SIGNOFF PASS, and every own check passed. Run 035
ran `signoff run --release` on that build, at commit 5ded3b7, for the two
new configurations: **SIGNOFF PASS** for `signoff/datca_cim_spare.toml` and
for `signoff/datca_cim_metal.toml` (30 passed each, with `lock`, `frozen`,
`goals` and `record` among them). Releases 1.3 and 1.3.1 are **signed off
in run 035**; the release commit carries the tags `v1.3` and `v1.3.1`.

| figure | release 1.2 (run 028) | release 1.3 (run 032) | release 1.3.1 (run 033) |
|---|---|---|---|
| spare cells, of the standard-cell area (1.0% to 2.0%) | none | 2,070, 1.518% | 2,070, 33 of them used |
| register to a complete spare group (at most 30 um) | | 27.05 um worst | 54.11 um worst, 799 beyond 30 um (7 groups used) |
| cells added / removed / moved / resized | 467 / 241 / 0 / 0 | 2,070 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| nets rerouted (sign-off) | 1,122 | 134 | 98 (goal at most 174) |
| spares used (estimate 33, goal at most 49) | | | 33 in 7 groups |
| setup at SS, func (sign-off) | +21.1 ps | +21.1 ps | +21.0 ps |
| hold at FF (sign-off) | +3.96 ps | +3.96 ps | +3.97 ps |
| hold buffers, of the standard-cell area (under 3%) | 3,768, 1.80% | 3,768, 1.77% | 3,768, 1.77% |
| `clk` insertion and spread (clock report) | 292.1 to 346.0 ps, 53.9 ps | the same | the same |
| `axi_clk` insertion and spread | 337.3 to 344.1 ps, 6.8 ps | the same | 337.3 to 344.3 ps, 7.0 ps |
| power at TT, workload (within 0.5 mW of the release before) | 225.09 mW | 225.093 mW | 225.094 mW |
| routed wire | 797,965 um | 799,089 um | 800,940 um |
| IR drop, VDD | 1.28% | 1.28% | 1.28% |
| synthesized cells | 77,185 | 77,185 | 77,199 |

The spare share and reach are `make spare-check`, the spares used `make
metal-spare-check`, and the power comparisons `make spare-power-check` and
`make metal-power-check`; each was seen to fail on a bad input (runs 032 and
033). The other figures are the sign-off command's and the clock report's.
`ERRORS` saturation and the `ERASED` wrap are reached in simulation by `make
metal-boundary-bench`, which loads the counters just below the top from a
second bench top and counts across it in both simulators. The sign-off
command's bench may not reach inside the design, so that run stays outside
it.

Open in releases 1.3 and 1.3.1:

- The metal-only plan refuses a change that needs a new register, so the
  use of a spare register or clock gate (its clock, scan, reset and hold)
  is planned in the specification but not scripted or tried
  (`doc/design_review.rst`).
- No timing repair with spares is scripted; release 1.3.1 needed none.
- The changed points are found by simulation with biased random values,
  and the layout nets that the patch reads are matched the same way, with no
  proof of each match; only the equivalence of the final netlist proves the
  result.
- The group's mix follows the kinds that release 1.2's ECO used, not their
  counts; a change of that size would need about 33 groups near one unit.
- The 30 um reach ignores macros in the way, and a group has no tie-high,
  so a patch that needs a constant 1 stops the plan.
- After release 1.3.1, 799 registers are farther than 30 um from a complete
  group, since seven groups gave up some of their cells.
- A mutant that makes `ERRORS` wrap again is caught only by the boundary
  bench, which the sign-off command's mutant check does not run.
- Sign-off counts 11 more nets rerouted in release 1.3.1 than the stage
  rerouted, and the `axi_clk` latest arrival moved by 0.2 ps; neither was
  traced.

## Release 1.2

Release 1.2 adds one status register, `ERASED` at 0x030: the number of
elements that left on the demapper stream with a weight of 0 in at least
one layer. It goes in as a functional ECO on release 1.1's final routed
layout (spec, Release 1.2). Release 1.1's RTL, testbench, model, cases,
constraints and layout scripts are unchanged, and `make` still rebuilds its
final DEF equal to run 023's (SHA-256 `2738b1cf...28a7`, runs 027 and 029). The RTL,
model, bench and case changes are patches in `eco/`, which `make patched`
applies to a copy in `build/patched`. A plan (`scripts/eco_patch.py`) maps
the new and changed registers' cones from the synthesized patched RTL onto
the routed database, and `flow/functional_eco.tcl` places, repairs and
routes only what it touched.

Two layouts are signed off, each under its own configuration:

| layout | configuration | built by | signed off |
|---|---|---|---|
| release 1.1, `build/flow/eco` | `signoff/datca_cim.toml` | `make handoff` | runs 023 and 024; again in runs 029 and 030 (`--release`) |
| release 1.2, `build/patched/flow/eco` | `signoff/datca_cim_eco.toml` | `make eco-handoff` | run 028 (recorded), run 029, run 030 (`--release`) |

Run 029 rebuilt both layouts from a clean clone with `make signoff`: both
final DEFs equal the signed-off ones byte for byte, both configurations gave
SIGNOFF PASS, and the own checks passed once the ECO's clock report got the
folder that it writes into (it had failed for want of it; fixed in f72ad46).
Run 030 ran `signoff run --release` on that build, at commit f72ad46, for
each configuration: **SIGNOFF PASS** for `signoff/datca_cim.toml` (29
passed) and for `signoff/datca_cim_eco.toml` (30 passed, with `lock`,
`frozen`, `goals` and `record` among them). Release 1.2 is **signed off in
run 030** on the ECO's layout; its release commit carries the tag `v1.2`.
Run 031 repeated the clean-clone `make signoff` at the release commit:
both layouts again byte for byte, both configurations SIGNOFF PASS, and
every own check of both layouts passed.

| ECO figure | estimate (plan, run 027) | goal | measured (run 028) |
|---|---|---|---|
| cells added | 416 | at most 624 | 467 (51 of them timing repair's) |
| cells removed, only from the replaced read-data cones | 241 | at most 241 | 241 |
| start cells moved | 0 | 0 | 0 |
| nets rerouted | 1,055 nets with changed pins | at most 2,110 | 1,122 |

## Release 1.1

This is release 1.1 of the frozen design (`doc/spec.rst`, RTL freeze),
**signed off in run 024**: `signoff run signoff/datca_cim.toml --release`
gave SIGNOFF PASS, with every check passed or not applicable, at commit
4673738, on the build of run 023. Run 023 rebuilt every stage from a clean
clone of commit d620215 with an empty build folder and ran `make signoff`:
the whole flat sign-off, both modes at SS, TT and FF (SIGNOFF PASS there
too), followed by the project's own checks. No stage's inputs changed in
content between that commit and the release. The release commit carries
the tag `v1.1`. Later commits shared code between the layout stages and
rebuilt the layout from an empty build folder equal byte for byte to run
023's (run 026).

Release 1.1 changes the layout and not the RTL: the scan chains are ordered
on the built clock tree, in a stitch stage between the tree and hold repair,
so that consecutive flops share a leaf buffer or clock gate, and a hop
between leaves goes to one at most 3 ps later (spec, Scan). Run 020 found
three quarters of release 1.0.1's hold buffers on scan hops between clock
gates; runs 021 and 022 tried two orders on the tree, and run 022's is the
release's.

| figure | release 1.0.1 (run 017) | release 1.1 (run 023) |
|---|---|---|
| hold buffers, all | 12,692, 815.6 um2, 5.44% of cell area | 3,770, 260.5 um2, 1.80% |
| hold buffers on scan hops / SRAM inputs / ports / functional | 9,449 / 650 / 37 / 2,556 (run 020) | 110 / 638 / 30 / 2,992 |
| standard-cell area | 14,984 um2 | 14,443 um2 |
| setup at SS, func (sign-off) | +23.0 ps | +27.4 ps |
| hold at FF, func and shift (sign-off) | +3.7 ps | +4.0 ps |
| routed wire | 786,290 um | 790,462 um |
| power at TT, workload (sign-off) | 225.09 mW, standard cells 31.89 mW (14.2%) | 225.08 mW, standard cells 31.88 mW (14.2%) |

Release 1.0.1 (tag `v1.0.1`, run 019) was signed off on the layout of run
017 and stays buildable from its tag (run 025 rebuilt it from an empty
build folder, with its 12,692 hold buffers); release 1.0 (tag `v1.0`, runs 017 and
018) was the same layout and was not signed off, since its locked
`outline_aspect` goal divided figures that the sign-off command does not
measure.

What the sign-off command left out or estimated is stated in its notes
(run 024): its DRC deck ran on 154 of the die's 770 windows, the kit has no
LVS deck (wires were traced to the cells' pins), and SRAM timing, power and
drop rest on typical-only SRAM views.

The figures below name the run that made them; `(flow)` figures are the
layout stages' own, with the routed parasitics read back. Release 1.1's come
from run 023, release 1.2's from run 028 (the ECO's sign-off and own checks).

| target | limit | release 1.1 (run 023) | release 1.2 (run 028) |
|---|---|---|---|
| setup at SS, 5% OCV, 20 ps uncertainty | >= 0 at 677.9 ps | +27.4 ps (sign-off), +19.9 ps (flow) | +21.1 ps (sign-off), +17.7 ps (flow) |
| hold at FF, 8 ps uncertainty | >= 0 | +4.0 ps (sign-off), +4.9 ps (flow) | +4.0 ps (sign-off, 3.96), +4.9 ps (flow) |
| shift mode at 200 MHz | >= 0 | setup +559.2 ps, hold +4.0 ps | setup +559.2 ps, hold +4.0 ps |
| insertion, `clk` / `axi_clk` at SS (clock report) | 380 / 450 ps | 292-346 / 336-343 ps | 292-346 / 337-344 ps |
| skew per domain, SRAM pins counted | 60 ps | 53.9 ps `clk`, 6.9 ps `axi_clk`; sign-off skew 34.4 ps | 53.9 ps `clk`, 6.8 ps `axi_clk`; sign-off skew 34.3 ps |
| hold buffers (clock report) | < 7% of cell area; < 3% from release 1.1 | 1.80% (5.44% in release 1.0.1) | 3,768, 1.80% |
| SLVT share | <= 25% of cells | 20.9% of placed cells, 20.7% at synthesis | 20.8% of placed cells |
| outline | 1.6:1, 63% starting | die 349.056 x 218.160 um (76,150 um2), 1.6000:1, 62.6% | unchanged (frozen outline) |
| pins | clocks southwest, `fft_*`/`eq_*` north, `dm_*` east, `s_axi_*` south | as planned, 554 pins | unchanged (frozen pins and pin order) |
| layers | signals M1-M7, power M8/M9 | no signal above M7 | no signal above M7 |
| static IR drop | 2% per rail | VDD 1.28%, VSS 1.08% (estimate) | VDD 1.28%, VSS 1.08% (estimate) |
| DRC, LVS | 0 | 0 of 258 rules on the sampled windows; no opens or shorts | the same |
| release, last FFT tone to last element | 105,315 cycles | 28,183 cycles | 28,183 cycles |
| release gap with `dm_ready` high | 0 | 0 | 0 |
| estimation of one CRS symbol | about 25,600 cycles | 25,618 cycles | 25,618 cycles |
| weighting, buffer read to `dm_data` | 10 cycles | 10 cycles (unit bench assertion) | unchanged |
| cells at 8 lanes | about 78,000, corrected to 77,000 at RTL freeze | 76,959 (36 macros) | 77,185 synthesized; the layout holds release 1.1's cells, less 241, plus 467 |
| scan chains | 12, balanced within the floorplan check's 2% | 12 of 1,630 to 1,631 flops, shift simulated, 19,553 links traced | 12 of 1,630 to 1,646 flops (1.0%), shift simulated, 19,586 links traced |
| `ERASED` read exactly at each address handshake | every read | (not in release 1.1) | 121 + 221 + 64 mid-traffic reads pass in workload, backpressure and resets |
| coverage, mutants | 90%; 85% / 70% | 100% lines, 99.1% branches; 30/30, 17/20 | 100% lines, 99.1% branches; 30/30, 18/20 |
| power at TT, workload | must not rise in release 1.1 | 225.08 mW (193.2 mW SRAMs, an estimate; 225.09 in release 1.0.1) | 225.09 mW (193.2 mW SRAMs, an estimate) |

The sign-off command's size check holds the synthesized netlist to at most
1.5 times the locked `cells` setting of 156,000, that is 234,000 cells. That
setting is twice the planned size of about 78,000 cells (Datca-CIM statement
of work, opening paragraph; the specification's 77,000) and lets the check
admit far more than the about 50,000 to 92,000 cells of the 4 to 10 lanes
that the statement of work accepts (Function, the paragraph on lanes), so
the setting misstates the planned size. It is kept as locked and stands as
the row `limit_cells` in `signoff/pending`, a key of the project's own that
names no check of the sign-off command (its lock check, run on this list,
counts no pending row).
The row came after the release commit, so the release runs of release 1.2
(run 030) did not read it, and no `--release` run has read it since. The
table sets the measured count against the planned size.

`signoff/pending` holds that one row and no row of a check, and `runs/`
records every run that decided something. Open or not done:

- What the sign-off command left out or estimated (run 024): its DRC deck
  ran on 154 of the die's 770 windows; the kit has no LVS deck, so wires
  were traced to the cells' pins without device extraction; 2,155 of the rtl
  check's 62,366 compare points rest on random cycles; one RC set serves
  both corners; SRAM timing, power and drop rest on the SRAMs' typical-only
  views, so those figures are estimates.
- Release 1.1 meets its targets with little to spare: hold at FF is +4.0 ps
  against the bar of +3.7 ps, on a functional path into a power-map SRAM
  that this release did not change, and power fell by 0.01 mW, since the
  buffers that left sat on `SI` pins that switch little (run 022).
- In release 1.1 the routed wire grew by 4,172 um although the scan hops
  shrank by 6,841 um: +1,572 um on nets into `SI` pins or hold buffers,
  +350 um on clock nets and +2,250 um on other nets, none of it traced net
  by net (run 025); and the functional hold buffers rose from 2,556 to
  2,992. That rise is no change
  of class: 557 sit on drivers that had no hold buffer in release 1.0.1,
  where flops moved and clock arrivals at FF shifted by up to 4 ps, but no
  path was traced to its cause (run 025).
- The planned M6/M7 clock trunk was measured and set aside (run 007); the
  tree from the pins meets the budgets.
- Four control mutants change nothing at the ports and stay uncaught
  (`doc/verification.rst`, Mutants that no test can catch).
- The supply-fault count sees a grid that is cut in two, not a missing strap
  that leaves it connected (run 016).
- The physical netlist of the hand-off is read against the final DEF and
  the cell LEFs by an own check (run 023: instances, masters, supply pins,
  ports), but no LVS was run against it, since the kit has no LVS deck.

Open in release 1.2:

- The wrap of `ERASED` from 0xFFFFFFFF to 0 and its upper bits are out of
  reach of any simulated test (2^32 erasing transfers take about 2.9 s of
  the block's time, and the count cannot be loaded from the ports); only the
  model test covers the wrap in release 1.2. Release 1.3.1's boundary bench
  reaches the wrap in simulation. No erasing transfer meets the edges at which a
  core reset takes hold or ends, and the lag, config and sweep runs read
  `ERASED` only at their end.
- The first ECO layout clocked `erased_event` from a leaf below the
  weighting stage-7 gate. `equiv` and `rtl` caught it; of the bench runs on
  that netlist only backpressure does (run 027).
- Setup at SS fell from +27.4 to +21.1 ps, on a configuration path into
  the sequencer whose net behind the first inverter the patch touched, and
  the routed wire grew by 7,503 um; neither was traced net by net (run 028).
- Timing repair in the ECO stage ran on global-route parasitics that gave
  the patch's own nets no wire (the router's warning is in
  `tools/README.rst`); the routed and extracted layout meets timing, but the
  repair did not see the new paths' wires.
- Synthesis of the patched RTL rebuilt gates all over the netlist, so the
  ECO names the registers whose fan-in it changes (`ECO_CHANGED` in the
  Makefile, the 32 `s_axi_rdata` flops) instead of finding them; the
  equivalence checks show that no other register changed.
- The plan review's suggestion of one OR term a read-data bit, smaller than
  the copied cones, was not taken (`doc/design_review.rst`).
- What the sign-off command left out or estimated on the ECO's layout (run
  028) is what it left out on release 1.1's, with 2,146 of the rtl check's
  62,465 compare points on random cycles.

## Building

The tools are the `signoff` sign-off command, a synthesis tool, a place and
route tool, a four-state simulator and an equivalence checker, all installed on
the build machine: `tools/README.rst` names them, their versions and which step
each runs. Open tools do the rest: Verilator for the two-state bench, OpenROAD
for reports, OpenSTA for the read-back of the hand-off views, and KLayout for
the GDS and the picture. Python 3.11 with pytest runs the reference model.

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, mutant and
coverage checks, the layout flow at full size through detailed routing, a
check of the routed design's slack, overflow, router markers, unrouted nets
and supply faults against `signoff/pending`, the early sign-off run on the placed design,
the floorplan and scan check, and the equivalence proof of the last netlist.
For release 1.2 it then runs the ECO configuration's lock, design, bench and
mutant checks on the patched copy, the ECO through routing with the same
check of its routed report, and a check that the ECO configuration lists
exactly the cells that the plan sweeps. For releases 1.3 and 1.3.1 it runs
the spare configuration's lock check, the spare stage with the check of its
routed report and the spare share and reach, the metal configuration's
lock, design, bench and mutant checks on its patched copy, the boundary
bench in both simulators, and the metal-only stage with the check of its
routed report and of the spares it used. In a fresh clone with an empty home
folder it took 9 minutes on 8 threads at commit e536894 (release 1.1),
beside a flow rebuild, and with the ECO's steps 16 to 17 minutes on 4
threads at commits f26612d and 41a2c0c (release 1.2), each beside a clean
`make signoff` (11 steps passed), and 16 minutes on 4 threads at commit
dfdb41f on a newly laid machine, alone (11 steps passed). With the steps of
releases 1.3 and 1.3.1 it took 26 minutes on 4 threads at commit 440a33a,
beside a clean `make signoff` (20 steps passed, run 034).

`make signoff` rebuilds every stage of the four layouts to GDS and the
hand-off views, and runs the whole sign-off of each configuration and the
project's own checks on each layout (`make own-checks`, `make
eco-own-checks`, `make spare-own-checks` and `make metal-own-checks`: scan
shift through all chains with each link traced against the chain file,
four-state reset, clock report, SLVT share, floorplan, the physical netlist
against the DEF). From a clean clone release 1.1 alone took 41 minutes (run
023), both releases 69 minutes (run 029), and all four layouts 120 minutes
with the sign-off runs on 12 threads (`SIGNOFF_THREADS=12`, run 034). `make handoff`, `make eco-handoff`, `make
spare-handoff` and `make metal-handoff` write the hand-off views into the
`handoff` folder of each layout's build folder and read them back in fresh
timer sessions; the integration notes list them.

Every result goes to `build/`, which is not part of the repository; a stage
runs again when the content of its inputs changes.
