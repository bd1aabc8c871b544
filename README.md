# Datca-CIM

Datca-CIM is the CRS interference-mitigation unit of a 5G modem's DSS
receiver. On carriers shared with LTE, it estimates the interference that
neighbor LTE cells' CRS tones put on NR data elements, from the raw FFT output
of four antennas, and scales down or erases the LLR weights of the elements
they hit before the demapper. It is one flat ASAP7 block, `datca_cim`, with
36 SRAM macros and about 77,500 synthesized standard cells at eight
estimator lanes. Release 2.0 is laid out for a 1.6 GHz grade (625.0 ps) and
the same layout is also signed off at the statement of work's 1.475 GHz
(677.9 ps). Release 2.0.1 is that layout changed in metal and vias alone: it
adds `BYPASS` (`CONTROL` bit 3), which sends every element out with unity
weight so that the demapper can be compared with and without mitigation on
one part. It uses 7 of the 2,136 spare cells, one of them a spare flop for
the new register.

![Routed layout of datca_cim](doc/layout.png)

Release 2.0.1's routed layout, 349 x 218 um, drawn from its GDS of run 046
by `scripts/layout_picture.py`: pilot-store SRAMs in blue in the west, the
power map in green in the middle, the equalizer buffer in orange in the
east, standard cells in grey by density, and signal routing faint. The
purple marks are the 89 spare groups, and the red ones the 7 spares that
the change used, in groups 1, 29 and 69. The M8/M9 grid is not drawn.

The specification is `doc/spec.rst` (function, arithmetic, floorplan, clock
tree and the 1.6 GHz grade), the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` holds the design reviews.
`doc/verification.rst` and `doc/model.rst` describe the testbench and the
reference model, `doc/integration.rst` the hand-off views and what the chip
must provide, and `doc/releases.rst` every release with its tables and runs.

## Targets and results

Each figure names its run. Release 2.0.1's sign-off figures come from run
047 (`signoff run --record` at both grades) and its layout figures from the
own checks of run 047 on run 046's layout; release 2.0's from runs 039 and
040 (commit fd4d619). Where release 2.0.1 equals release 2.0, the layout
did not change there.

| target | limit | release 2.0.1, 1.6 / 1.475 GHz | release 2.0, 1.6 / 1.475 GHz |
|---|---|---|---|
| clock periods, `clk` / `axi_clk` | | 625.0 / 1250.0, 677.9 / 1355.8 ps | the same |
| setup at SS with 5% OCV, functional mode | at least 0 | +3.1 / +56.0 ps (047) | +3.7 / +56.6 ps (040) |
| hold at FF, functional and shift | at least 0 | +3.84 ps at both (047) | +3.8 ps at both (040) |
| setup at SS, shift mode (200 MHz) | at least 0 | +545 ps (047) | +545 ps (040) |
| `clk` insertion from the pin, flops and SRAM pins (clock report) | at most 380 ps | 299.2 to 346.7 ps (047) | 299.2 to 346.7 ps (039) |
| `clk` spread, SRAM pins counted | at most 60 ps | 47.5 ps (047) | 47.5 ps (039) |
| `axi_clk` insertion and spread, new register counted | at most 450 ps, 60 ps | 326.9 to 339.9 ps, 13.0 ps (047) | 326.9 to 333.3 ps, 6.4 ps (039) |
| new register's clock pin (`spare_g029_sdfh_0` on `u_axi_regs._0069_`) | | 339.9 ps, plan's estimate 329.2 ps (046) | |
| `axi_clk` against `clk` at the pins (constraints) | 20 ps either side | met in sign-off (047) | met, tightest crossing +17.4 / +23.4 ps beyond it (039) |
| paths of the change, setup at SS / hold at FF (flow's extraction) | at least 0 | +111.5 ps / +27.8 ps at worst (046) | |
| hold buffers, of the standard-cell area | under 3% | 3,189, 1.48% (047) | 3,189, 1.48% (039) |
| SLVT, of the standard cells (without spares) | at most 25% | 19.05% (19.52%) (047) | 19.05% (19.52%) (039) |
| static IR drop, worst rail | under 2% | 1.41% / 1.30% (VDD) (047) | 1.41% / 1.30% (VDD) (040) |
| power at TT, workload | reported | 244.66 / 225.94 mW (047) | 244.66 / 225.94 mW (040) |
| power of the standard cells | at most 10% over release 1.3.1 at 1.475 GHz | 32.74 mW at 1.475 GHz, +2.7% (047) | 32.74 mW, +2.7% (040) |
| spare cells, of the standard-cell area | 1.0% to 2.0% | 2,136 cells, 1.514%, 7 used (047) | 2,136 cells, 1.514% (039) |
| register to a complete spare group | at most 30 um | 40.37 um worst, 179 registers beyond 30 um after the change (047) | 27.11 um worst (039) |
| spares used, nets rerouted (metal only) | plan's estimate of 7 and 21 | 7 spares, 22 nets, 0 cells changed (047) | |
| masks changed against release 2.0 | metal and vias | M2 to M7, V1 to V6 (046) | |
| outline and pins | release 1.1's | unchanged (047, frozen) | 349.056 x 218.160 um, 1.6:1 (040) |
| routing layers | M1 to M7 signals, M8/M9 power | met (047, floorplan check) | met (039) |
| weighting, buffer read to output register | at most 10 cycles | 10 (047, bench) | 10 (040) |
| CRS symbol released within one symbol time | 71.4 us | 28,183 cycles, 17.6 / 19.1 us (047) | the same (040) |
| synthesized standard cells | about 78,000 | 77,565 (047, patched RTL) | 77,345 (040) |
| routed wire | | 784,389 um (047) | 783,906 um (040) |
| DRC, LVS, grid, routing, frozen layers | sign-off | pass (047) | pass (040) |

The limits are the specification's, the 1.6 GHz grade's in the locked
`signoff/datca_cim_fast.limits.toml` and the 1.475 GHz grade's in
`signoff/datca_cim.limits.toml`; hold buffers under 3% and the power bound
are release 2.0's own targets. Clock, hold-buffer, SLVT, spare, floorplan
and power figures are the project's own checks (`make own-checks`, `make
metal-own-checks` and the power checks), each seen to fail on a bad input;
the rest are the sign-off command's. SRAM timing, power and IR drop rest on the SRAMs' typical-only
views and are estimates.

## Sign-off

Release 2.0.1 is **signed off at both grades** on run 046's metal-only
layout: `signoff run --release` gave **SIGNOFF PASS** for
`signoff/datca_cim_metal_fast.toml` (1.6 GHz) and
`signoff/datca_cim_metal.toml` (1.475 GHz) in run 048 at the release commit
f759ad2, after the `--record` runs of run 047 passed at both grades. Their `[frozen]` table holds release
2.0's base layers, ports, pins, pin order, outline and clock tree, with the
spare flop's clock pin as the one listed exception. Every own check passed
on the metal layout (`make metal-own-checks`), and the metal netlist is
proved equal to the patched RTL with the new register named in both
(`make metal-equivalence`). A clean clone rebuilt both releases and passed
all four sign-offs and every own check (run 049). Release 2.0 stays signed
off on its own layout (runs 040 and 042). A clone carries no tags, so each release is named by its
commit in `doc/releases.rst`.

Open items:

- The SRAM views are typical only. Timing derates them by 10%, and the
  tightest SRAM input keeps +38.5 ps of setup at 625 ps and +6.1 ps of hold
  at FF (run 039, the flow's extraction), but an SRAM's own setup and hold
  at SS and FF are not known (design review of the 1.6 GHz grade).
- The margins are thin: setup at 625 ps +3.1 ps in release 2.0.1 (0.6 ps
  below release 2.0, from the choice of port reference register) and hold
  at FF +3.8 ps at both grades.
- The new register is in no scan chain. Shift holds it at 0, so stuck-at-0
  faults on its output and the faults of its data logic are not covered by
  scan (the specification, section Release 2.0.1).
- Metal-only timing repair: a spare delay cell mends a hold miss (probe in
  run 046), but a spare buffer lost 23.6 ps on the one setup path it was
  tried on, and the stage stops there. No setup repair in metal is known to
  work on this layout. The plan's clock pin estimate was 10.7 ps early.
- After the change, 179 registers lie more than 30 um from a complete spare
  group (40.37 um worst). The spare group's mix follows the kinds of
  release 1.2's ECO, not their counts, and the 30 um reach ignores macros.
- The bypass rules at the ports leave 15 elements after a change either
  way unless `dm_ready` stayed high, and two changes within 16 elements are
  not covered. The bench has no `CONTROL` write whose response falls within
  two `axi_clk` edges of an AXI reset, and its bypass run checks `ERASED`
  only against its own count.
- The sign-off command's DRC runs on 154 of the die's 770 windows, the kit
  has no LVS deck, one RC set serves both corners, and power holds no
  glitch power. The supply-fault count of the flow's own report does not see
  a missing strap that leaves the grid connected.
- Control-logic mutants 96 and 104 (a pilot-store read flag stuck at 1, one
  bit of the estimator's update-pass select) survive the bench, and 105
  (the core reset held inactive in the sequencer's settle counter) survives
  or is set aside by the mutant check depending on the run (runs 043 and
  047). None of the three changes a port or an AXI register under any
  input, as the verification document works through in "Mutants that no
  test can catch", so they stay there as misses.

## Building

The tools are the `signoff` sign-off command, a synthesis tool, a place and
route tool, a four-state simulator and an equivalence checker, all installed
on the build machine: `tools/README.rst` names them, their versions and which
step each runs. Open tools do the rest: Verilator for the two-state bench,
OpenROAD for reports, OpenSTA for the read-back of the hand-off views, and
KLayout for the GDS, the picture and the mask comparison. Python 3.11 with
pytest runs the reference model.

The test command, which CI runs, is:

    make ci

It runs the model tests, the sign-off command's lock, design, bench, mutant
and coverage checks on the 1.6 GHz configuration, the boundary bench in both
simulators, release 2.0's layout at full size and 625 ps through detailed
routing and the last timing repair, a check of the final report's slack,
overflow, router markers, unrouted nets and supply faults, the early
sign-off run on the placed design, the floorplan and scan check, the spare
check and the equivalence proof of the last netlist. Then it builds release
2.0.1's patched copy and its metal-only layout through routing, checks that
layout's report the same way and proves its netlist. In a fresh clone of
f759ad2 with an empty home folder it took 15 minutes on 4 threads (12 steps
passed), and both final DEFs equalled the 8-thread build's (run 048).

`make signoff` builds release 2.0 and release 2.0.1 to GDS and their
hand-off views, runs the sign-off of all four configurations
(`signoff/datca_cim_fast.toml` and `signoff/datca_cim.toml` for release 2.0,
`signoff/datca_cim_metal_fast.toml` and `signoff/datca_cim_metal.toml` for
release 2.0.1, each pair differing only in limits and clock period), both
standard-cell power checks, the own checks of both layouts (scan shift
through every chain, four-state reset, clock report, SLVT share, floorplan,
physical netlist, spare share and reach, and the boundary bench) and the
proof of the metal netlist. From a clean clone it took 119 minutes with the
sign-off runs on 12 threads (`SIGNOFF_THREADS=12`), rebuilt both final DEFs
byte for byte and passed everything (run 049). Every result goes to
`build/`, which is not part of the repository; a stage runs again when the
content of its inputs changes.

A metal-only change on release 2.0 is a set of patches in `eco/metal/`
applied to a copy under `build/metal`. `make metal-plan` maps it onto spare
cells of release 2.0's final layout, spare flops for new registers included
(`build/metal/flow/plan/report.txt`), `make metal-layout` rewires and routes
it in up to four repair rounds, and `make metal-handoff` writes its views.
`make metal-mask-diff` lists the GDS layers that differ from release 2.0's.

Releases 1.1 to 1.3.1 are rebuilt from commit 480f1d0 (run 034), whose
Makefile holds their four layouts (`doc/releases.rst` says how). In a clone
at that commit, `signoff lock` now reads LOCK FAIL, with 3 of the 10 locked
files changed (`signoff/datca_cim_fast.limits.toml`,
`tb/datca_cim_boundary_tb.sv` and `tb/datca_cim_tb.sv`), because the lock
follows release 2.0. No other check was run in that clone.
