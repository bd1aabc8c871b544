# Datca-CIM

Datca-CIM is the CRS interference-mitigation unit of a 5G modem's DSS
receiver. On carriers shared with LTE, it estimates the interference that
neighbor LTE cells' CRS tones put on NR data elements, from the raw FFT output
of four antennas, and scales down or erases the LLR weights of the elements
they hit before the demapper. It is one flat ASAP7 block, `datca_cim`, with
36 SRAM macros and 77,345 synthesized standard cells at eight estimator
lanes. Release 2.0 is laid out for a 1.6 GHz grade (625.0 ps) and the same
layout is also signed off at the statement of work's 1.475 GHz (677.9 ps).
It holds the function of release 1.3.1, folded into the RTL, and 89 groups
of spare cells for changes in metal alone.

![Routed layout of datca_cim](doc/layout.png)

Release 2.0's routed layout, 349 x 218 um, drawn from its GDS of run 039 by
`scripts/layout_picture.py`: pilot-store SRAMs in blue in the west, the power
map in green in the middle, the equalizer buffer in orange in the east,
standard cells in grey by density, and signal routing faint. The purple
marks are the 89 spare groups. The M8/M9 grid is not drawn.

The specification is `doc/spec.rst` (function, arithmetic, floorplan, clock
tree and the 1.6 GHz grade), the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` holds the design reviews.
`doc/verification.rst` and `doc/model.rst` describe the testbench and the
reference model, `doc/integration.rst` the hand-off views and what the chip
must provide, and `doc/releases.rst` every release with its tables and runs.

## Targets and results

Figures come from commit fd4d619 and one layout: the sign-off runs of run
040 at both grades (`signoff run --release`), and the clock report, the own
checks and a re-timing of the same layout in run 039; the last column names
the run. Release 1.3.1's figures are from its runs 033 and 035
at 1.475 GHz, and its SLVT share from run 036.

| target | limit | 1.6 GHz | 1.475 GHz | release 1.3.1 | run |
|---|---|---|---|---|---|
| clock periods, `clk` / `axi_clk` | | 625.0 / 1250.0 ps | 677.9 / 1355.8 ps | 677.9 / 1355.8 ps | 040 |
| setup at SS with 5% OCV, functional mode | at least 0 | +3.7 ps | +56.6 ps | +21.0 ps | 040 |
| hold at FF, functional and shift | at least 0 | +3.8 ps | +3.8 ps | +3.97 ps | 040 |
| setup at SS, shift mode (200 MHz) | at least 0 | +545 ps | +545 ps | +559 ps | 040 |
| `clk` insertion from the pin, flops and SRAM pins (clock report) | at most 380 ps | 299.2 to 346.7 ps | the same | 292.1 to 346.0 ps | 039 (clock report) |
| `clk` spread, SRAM pins counted | at most 60 ps | 47.5 ps | the same | 53.9 ps | 039 (clock report) |
| `axi_clk` insertion and spread | at most 450 ps, 60 ps | 326.9 to 333.3 ps, 6.4 ps | the same | 337.3 to 344.3 ps, 7.0 ps | 039 (clock report) |
| `axi_clk` against `clk` at the pins (constraints) | 20 ps either side | met, tightest crossing +17.4 ps beyond it (run 039) | met, +23.4 ps beyond it | not bounded | 039 (re-timing) |
| hold buffers, of the standard-cell area | under 3% | 3,189, 1.48% | the same | 1.77% | 039 (clock report) |
| SLVT, of the standard cells (without spares) | at most 25% | 19.05% (19.52%) | the same | 20.3% | 039 (`make vt-share`) |
| static IR drop, worst rail | under 2% | 1.41% (VDD) at 1.085 / 1.953 mW per SRAM | 1.30% (VDD) at 1.0 / 1.8 mW | 1.28% | 040 |
| power at TT, workload | reported | 244.66 mW | 225.94 mW | 225.094 mW | 040 |
| power of the standard cells | at most 10% over release 1.3.1 at 1.475 GHz | 35.49 mW | 32.74 mW (+2.7%) | 31.894 mW | 040 (`make power-check`) |
| spare cells, of the standard-cell area | 1.0% to 2.0% | 2,136 cells, 1.514% | the same | 2,070, 1.518% | 039 (`make spare-check`) |
| register to a complete spare group | at most 30 um | 27.11 um worst | the same | 54.11 um after its change | 039 (`make spare-check`) |
| outline and pins | release 1.1's | 349.056 x 218.160 um, 1.6:1, pins unchanged | the same | the same | 040 (placement, lock) |
| routing layers | M1 to M7 signals, M8/M9 power | met (floorplan check) | the same | the same | 039 (`make floorplan-check`) |
| weighting, buffer read to output register | at most 10 cycles | 10 (unity latency 15 of 15 in the bench) | the same | the same | 040 (bench) |
| CRS symbol released within one symbol time | 71.4 us | 28,183 cycles, 17.6 us | 19.1 us | 19.1 us | 040 (bench) |
| synthesized standard cells | about 78,000 | 77,345 | the same | 77,199 | 040 |
| routed wire | | 783,906 um | the same | 800,940 um | 040 |
| DRC, LVS, antennas, grid, routing | sign-off | pass | pass | pass | 040 |

The limits are the specification's, the 1.6 GHz grade's in the locked
`signoff/datca_cim_fast.limits.toml` and the 1.475 GHz grade's in
`signoff/datca_cim.limits.toml`; hold buffers under 3% and the power bound
are release 2.0's own targets. Clock, hold-buffer, SLVT, spare, floorplan
and power figures are the project's own checks (`make own-checks` and `make
power-check`), each seen to fail on a bad input; the rest are the sign-off
command's. SRAM timing, power and IR drop rest on the SRAMs' typical-only
views and are estimates.

## Sign-off

Release 2.0 is **signed off at both grades** on the layout of run 039:
`signoff run --release` gave **SIGNOFF PASS** for `signoff/datca_cim_fast.toml`
(1.6 GHz) and for `signoff/datca_cim.toml` (1.475 GHz), 29 passed each with
`lock` and `record` among them (run 040). The `--record` runs of run 039
passed at both grades as well, and every own check passed on that layout
(scan shift through all 12 chains, four-state reset, clock report, SLVT,
floorplan and scan, physical netlist, spare share and reach, boundary bench,
standard-cell power). A clean clone of the release commit rebuilt the same
layout and passed both sign-offs and every own check again (run 042). A
clone carries no tags, so the release is named by its commit in
`doc/releases.rst`.

Open items:

- The SRAM views are typical only. Timing derates them by 10%, and the
  tightest SRAM input keeps +38.5 ps of setup at 625 ps and +6.1 ps of hold
  at FF (run 039, the flow's extraction), but an SRAM's own setup and hold
  at SS and FF are not known (design review of the 1.6 GHz grade).
- Sign-off reads setup at 625 ps 3.6 ps below the flow's own extraction,
  and hold at FF keeps +3.8 ps at both grades, so the margins are thin.
- The metal-only flow ran on release 2.0's layout only as a probe, with a
  patch that was not kept (run 041). Its plan still stops on a change that
  needs a new register, and no timing repair with spares is scripted. The
  tie-high now serves a constant 1, but that path was tried only on a
  hand-made plan, not in a layout.
- The spare group's mix follows the kinds of release 1.2's ECO, not their
  counts, and the 30 um reach ignores macros in the way.
- The sign-off command's DRC runs on 154 of the die's 770 windows, the kit
  has no LVS deck, one RC set serves both corners, and power holds no
  glitch power. The supply-fault count of the flow's own report does not see
  a missing strap that leaves the grid connected.
- Control-logic mutants 96, 104 and 105 (a pilot-store read flag stuck at
  1, one bit of the estimator's update-pass select, and the core reset held
  inactive in the sequencer's settle counter) survive the bench at both
  grades, which catches 17 of 20 control mutants and 30 of 30 of the
  general draw (run 043, as in run 040). None of the three changes a port
  or an AXI register under any input, as the verification document works
  through in "Mutants that no test can catch", so they stay there as
  misses. The neighbors run, new in run 043, estimates with a neighbor
  disabled, the only case in which mutant 96 feeds the lanes other words,
  and the mutant passes it.

## Building

The tools are the `signoff` sign-off command, a synthesis tool, a place and
route tool, a four-state simulator and an equivalence checker, all installed
on the build machine: `tools/README.rst` names them, their versions and which
step each runs. Open tools do the rest: Verilator for the two-state bench,
OpenROAD for reports, OpenSTA for the read-back of the hand-off views, and
KLayout for the GDS and the picture. Python 3.11 with pytest runs the
reference model.

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, mutant
and coverage checks on the 1.6 GHz configuration, the boundary bench in both
simulators, the layout at full size and 625 ps through detailed routing and
the last timing repair, a check of the final report's slack, overflow,
router markers, unrouted nets and supply faults against `signoff/pending`,
the early sign-off run on the placed design, the floorplan and scan check,
the spare check and the equivalence proof of the last netlist. In a fresh
clone with an empty home folder it took 13 minutes on 4 threads at commit
fd4d619 (9 steps passed), beside the two sign-off runs of run 040.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
sign-off of both configurations (`signoff/datca_cim_fast.toml` at 1.6 GHz and
`signoff/datca_cim.toml` at 1.475 GHz, which differ only in their limits and
clock period), the standard-cell power check, and the own checks: scan shift
through every chain, four-state reset, clock report, SLVT share, floorplan,
physical netlist, spare share and reach, and the boundary bench. The layout
takes about 3 minutes on 8 threads and each sign-off run about 30. From a
clean clone of the release commit 55a7b97 it took 49 minutes with the
sign-off runs on 12 threads (`SIGNOFF_THREADS=12`), rebuilt the final DEF
byte for byte and passed everything (run 042). Every result goes to
`build/`, which is not part of the repository; a stage runs again when the
content of its inputs changes.

Releases 1.1 to 1.3.1 are rebuilt from commit 480f1d0 (run 034), whose
Makefile holds their four layouts (`doc/releases.rst` says how). In a clone
at that commit, `signoff lock` now reads LOCK FAIL, with 3 of the 10 locked
files changed (`signoff/datca_cim_fast.limits.toml`,
`tb/datca_cim_boundary_tb.sv` and `tb/datca_cim_tb.sv`), because the lock
follows release 2.0. No other check was run in that clone.

A metal-only change on release 2.0 brings its patches in `eco/metal/` and a
configuration of its own, and `make metal-handoff` builds it from the final
layout. With no patch in the tree, `make metal-patched` stops with
`eco_copy: FAIL, no patches`.
