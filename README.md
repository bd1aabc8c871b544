# Datca-CIM

Datca-CIM is the CRS interference-mitigation unit of a 5G modem's DSS
receiver. On carriers shared with LTE, it estimates the interference that
neighbor LTE cells' CRS tones put on NR data elements, from the raw FFT output
of four antennas, and scales down or erases the LLR weights of the elements
they hit before the demapper. It is one flat ASAP7 block, `datca_cim`, clocked
at 1.475 GHz (677.9 ps), with 36 SRAM macros and 76,959 cells at eight
estimator lanes.

![Routed layout of datca_cim](doc/layout.png)

The routed layout, 349 x 218 um, drawn from the final GDS of run 013 by
`scripts/layout_picture.py` in KLayout's default colours: the pilot store in
the west, the estimator lanes and the power map in the middle, the equalizer
buffer in two groups in the east with weighting between them.

The specification is `doc/spec.rst` (function, arithmetic, floorplan, clock
tree and RTL freeze), the ports and registers are in `doc/interface.rst`, and
`doc/design_review.rst` holds the design review. `doc/verification.rst` and
`doc/model.rst` describe the testbench and the reference model, and
`doc/integration.rst` the hand-off views and what the chip must provide.

## Status

The RTL is frozen (`doc/spec.rst`, RTL freeze). The layout of commit 47bc547,
rebuilt unchanged at 3f04c2e, is routed to GDS with no router markers.
The whole flat sign-off, both modes at SS, TT and FF, gave **SIGNOFF PASS**
on it in run 014 (commit 621077f), and the project's own checks pass on it
(run 013). What the sign-off command itself left out or estimated is listed
in run 014: its DRC deck ran on 154 of the die's 770 windows, the kit has no
LVS deck (wires were traced to the cells' pins), and SRAM timing, power and
drop rest on typical-only SRAM views. One locked limit misstates the
requirements and stands in `signoff/pending` (`limit_cells`).

The figures below name the run that made them; `(flow)` figures are the
layout stages' own, with the routed parasitics read back.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 5% OCV, 20 ps uncertainty | >= 0 at 677.9 ps | +23.0 ps (sign-off), +18.4 ps (flow) | runs 013, 014 |
| hold at FF, 8 ps uncertainty | >= 0 | +3.7 ps (sign-off), +3.9 ps (flow) | runs 013, 014 |
| shift mode at 200 MHz | >= 0 | setup +556.7 ps, hold +3.7 ps | run 013 |
| insertion, `clk` / `axi_clk` at SS | 380 / 450 ps | 290-344 / 337-344 ps | run 013, clock report |
| skew per domain, SRAM pins counted | 60 ps | 53.8 ps `clk`, 7.5 ps `axi_clk`; sign-off skew 32.5 ps | run 013 |
| hold buffers | < 7% of cell area | 5.44% | run 013, clock report |
| SLVT share | <= 25% of cells | 19.4% of placed cells, 20.7% at synthesis | run 013 |
| outline | 1.6:1, 63% starting | 342.144 x 213.840 um core, 1.6000:1, 62.6% | RTL freeze |
| pins | clocks southwest, `fft_*`/`eq_*` north, `dm_*` east, `s_axi_*` south | as planned, 554 pins | run 013, floorplan check |
| layers | signals M1-M7, power M8/M9 | no signal above M7 | run 013 |
| static IR drop | 2% per rail | VDD 1.26%, VSS 1.02% (estimate) | runs 013, 014 |
| DRC, LVS | 0 | 0 of 258 rules on the sampled windows; no opens or shorts | runs 013, 014 |
| release, last FFT tone to last element | 105,315 cycles | 28,183 cycles | bench workload, run 013 |
| release gap with `dm_ready` high | 0 | 0 | bench workload, run 013 |
| estimation of one CRS symbol | about 25,600 cycles | 25,618 cycles | bench workload, run 013 |
| weighting, buffer read to `dm_data` | 10 cycles | 10 cycles | unit bench assertion |
| cells at 8 lanes | about 78,000 | 76,959 (36 macros) | RTL freeze |
| scan chains | 12 | 12 of 1,630 to 1,631 flops, shift simulated, 19,553 links traced | runs 013, 015 |
| coverage, mutants | 90%; 85% / 70% | 100% lines, 99.1% branches; 30/30, 17/20 | run 013 |
| power at TT, workload | | 225 mW (193 mW SRAMs, an estimate) | run 013 |

Open items stand in `signoff/pending` with their figures and causes, and
`runs/` records every run that decided something. Open or not done:

- `limit_cells`: the locked cell limit (156,000) is twice the requirements'
  planned size (about 78,000), so the size check is looser than planned.
- The sign-off command's DRC ran on 154 of 770 windows, and LVS traced wires
  to cell pins without device extraction (run 014).
- The planned M6/M7 clock trunk was measured and set aside (run 007); the
  tree from the pins meets the budgets.
- Four control mutants change nothing at the ports and stay uncaught
  (`doc/verification.rst`, Mutants that no test can catch).
- The grid half of the CI supply-fault count has not been seen to fail on a
  broken grid (run 015); `signoff run --release` has not been run. SRAM timing and power rest
on the SRAMs' typical-only views, so those figures are estimates.

## Building

The tools are the `signoff` sign-off command, a synthesis tool, a place and
route tool, a four-state simulator and an equivalence checker, all installed on
the build machine: `tools/README.rst` names them, their versions and which step
each runs. Open tools do the rest: Verilator for the two-state bench, OpenROAD
for reports and KLayout for the GDS and the picture. Python 3.11 with pytest
runs the reference model.

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, mutant and
coverage checks, the layout flow at full size through detailed routing, a
check of the routed design's slack, overflow, router markers, unrouted nets
and supply faults against `signoff/pending`, the early sign-off run on the placed design,
the floorplan and scan check, and the equivalence proof of the last netlist.
In a fresh clone with an empty home folder it took about 15 minutes on 8
threads (at commit af03ec6). `make signoff` rebuilds every stage to GDS and the hand-off
views, and runs the whole sign-off (about an hour) and the project's own
checks (`make own-checks`: scan shift through all chains with each link traced
against the chain file, four-state reset,
clock report, SLVT share, floorplan). `make handoff` writes the hand-off
views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, constraints, pin order
and scan chains) into `build/flow/handoff`.

Every result goes to `build/`, which is not part of the repository; a stage
runs again when the content of its inputs changes.
