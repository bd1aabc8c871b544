# Datca-CIM

Datca-CIM is the CRS interference-mitigation unit of a 5G modem's DSS
receiver. On carriers shared with LTE, it estimates the interference that
neighbor LTE cells' CRS tones put on NR data elements, from the raw FFT output
of four antennas, and scales down or erases the LLR weights of the elements
they hit before the demapper. It is one flat ASAP7 block, `datca_cim`, clocked
at 1.475 GHz (677.9 ps), with 36 SRAM macros and 76,959 cells at eight
estimator lanes.

![Routed layout of datca_cim](doc/layout.png)

The routed layout, 349 x 218 um, drawn from the final GDS of run 023 by
`scripts/layout_picture.py`: pilot-store SRAMs in blue in the west, the
power map in green in the middle, the equalizer buffer in orange in two
groups in the east, standard cells in grey by density with the estimator
lanes between the blue and green fields, and signal routing faint. The
M8/M9 grid is not drawn.

The specification is `doc/spec.rst` (function, arithmetic, floorplan, clock
tree and RTL freeze), the ports and registers are in `doc/interface.rst`, and
`doc/design_review.rst` holds the design review. `doc/verification.rst` and
`doc/model.rst` describe the testbench and the reference model, and
`doc/integration.rst` the hand-off views and what the chip must provide.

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
layout stages' own, with the routed parasitics read back.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV, 20 ps uncertainty | >= 0 at 677.9 ps | +27.4 ps (sign-off), +19.9 ps (flow) | run 023 |
| hold at FF, 8 ps uncertainty | >= 0 | +4.0 ps (sign-off), +4.9 ps (flow) | run 023 |
| shift mode at 200 MHz | >= 0 | setup +559.2 ps, hold +4.0 ps | run 023 |
| insertion, `clk` / `axi_clk` at SS | 380 / 450 ps | 292-346 / 336-343 ps | run 023, clock report |
| skew per domain, SRAM pins counted | 60 ps | 53.9 ps `clk`, 6.9 ps `axi_clk`; sign-off skew 34.4 ps | run 023 |
| hold buffers | < 7% of cell area; < 3% as release 1.1's target | 1.80% (5.44% in release 1.0.1) | run 023, clock report |
| SLVT share | <= 25% of cells | 20.9% of placed cells, 20.7% at synthesis | run 023 |
| outline | 1.6:1, 63% starting | die 349.056 x 218.160 um (76,150 um2), 1.6000:1, 62.6% | run 023, floorplan check |
| pins | clocks southwest, `fft_*`/`eq_*` north, `dm_*` east, `s_axi_*` south | as planned, 554 pins | run 023, floorplan check |
| layers | signals M1-M7, power M8/M9 | no signal above M7 | run 023 |
| static IR drop | 2% per rail | VDD 1.28%, VSS 1.08% (estimate) | run 023 |
| DRC, LVS | 0 | 0 of 258 rules on the sampled windows; no opens or shorts | run 023 |
| release, last FFT tone to last element | 105,315 cycles | 28,183 cycles | bench workload, run 023 |
| release gap with `dm_ready` high | 0 | 0 | bench workload, run 023 |
| estimation of one CRS symbol | about 25,600 cycles | 25,618 cycles | bench workload, run 023 |
| weighting, buffer read to `dm_data` | 10 cycles | 10 cycles | unit bench assertion |
| cells at 8 lanes | about 78,000, corrected to 77,000 at RTL freeze | 76,959 (36 macros) | RTL freeze |
| scan chains | 12 | 12 of 1,630 to 1,631 flops, ordered on the clock tree, shift simulated, 19,553 links traced | run 023 |
| coverage, mutants | 90%; 85% / 70% | 100% lines, 99.1% branches; 30/30, 17/20 | run 023 |
| power at TT, workload | must not rise in release 1.1 | 225.08 mW (193.2 mW SRAMs, an estimate; 225.09 in release 1.0.1) | run 023 |

The sign-off command's size check holds the synthesized netlist to at most
1.5 times the locked `cells` setting of 156,000, that is 234,000 cells. The
setting is a ceiling basis and not the planned size, which is the
specification's 77,000; the table sets the measured count against that.

`signoff/pending` holds no row, and `runs/` records every run that decided
something. Open or not done:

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
In a fresh clone with an empty home folder it took 9 minutes on 8 threads
at commit e536894 (release 1.1), beside a flow rebuild. `make signoff` rebuilds
every stage to GDS and the hand-off views, and runs the whole sign-off and
the project's own checks (`make own-checks`: scan shift through all chains
with each link traced against the chain file, four-state reset, clock
report, SLVT share, floorplan, the physical netlist against the DEF). From
a clean clone it took 41 minutes (run 023). `make handoff` writes the hand-off views into
`build/flow/handoff` and reads them back in fresh timer sessions; the
integration notes list them.

Every result goes to `build/`, which is not part of the repository; a stage
runs again when the content of its inputs changes.
