# Datca-CIM

Datca-CIM is the CRS interference-mitigation unit of a 5G modem's DSS
receiver. On carriers shared with LTE, it estimates the interference that
neighbor LTE cells' CRS tones put on NR data elements, from the raw FFT output
of four antennas, and scales down or erases the LLR weights of the elements
they hit before the demapper. It is one flat ASAP7 block, `datca_cim`, with
36 SRAM macros and about 73,300 synthesized standard cells at eight
estimator lanes. Release 3.0 is a compact derivative for a smaller slot in
the chip: the same function and throughput at the statement of work's
1.475 GHz (677.9 ps) in a die of 321.408 x 200.880 um, 15.2% smaller than
release 2.0's, with the weighting bypass of release 2.0.1 (`BYPASS`,
`CONTROL` bit 3) in the RTL.

![Routed layout of datca_cim](doc/layout.png)

Release 3.0's routed layout, 321 x 201 um, drawn from its GDS of run 053 by
`scripts/layout_picture.py`: pilot-store SRAMs in blue in the west, the
power map in green in the middle, the equalizer buffer in orange in the
east, standard cells in grey by density, and signal routing faint. The
purple marks are the 89 spare groups. The channels between facing SRAMs are
8.64 um (14.04 um in release 2.0) and the lanes field between the pilot
store and the power map is 56.6 um wide. The M8/M9 grid is not drawn.

The specification is `doc/spec.rst` (function, arithmetic, floorplan, clock
tree, and the compact floorplan of release 3.0 in its last section), the
ports and registers are in `doc/interface.rst`, and `doc/design_review.rst`
holds the design reviews. `doc/verification.rst` and `doc/model.rst`
describe the testbench and the reference model, `doc/integration.rst` the
hand-off views and what the chip must provide, and `doc/releases.rst` every
release with its tables and runs.

## Targets and results

Each figure names its run. Release 3.0's figures come from run 053 (its
layout, `signoff run --record`, the power check and the own checks), and
release 2.0.1's from run 047 at 1.475 GHz on release 2.0's layout, which was
built for 1.6 GHz.

| target | limit | release 3.0 at 1.475 GHz | release 2.0.1 at 1.475 GHz |
|---|---|---|---|
| die | at most 64,727 um2, 1.59 to 1.61:1 | 321.408 x 200.880 um, 64,564 um2, 1.600:1 (053) | 349.056 x 218.160 um, 76,150 um2 (047) |
| area saved against release 2.0 | 15% | 11,586 um2, 15.2% (053) | |
| starting utilization | | 73.5% (053) | 62.6% at RTL freeze |
| clock periods, `clk` / `axi_clk` | | 677.9 / 1355.8 ps | 677.9 / 1355.8 ps (layout for 625.0 / 1250.0) |
| setup at SS with 5% OCV, functional mode | at least 0 | +23.7 ps (053) | +56.0 ps (047) |
| hold at FF, functional and shift | at least 0 | +8.8 ps at both (053) | +3.84 ps at both (047) |
| setup at SS, shift mode (200 MHz) | at least 0 | +556 ps (053) | +545 ps (047) |
| `clk` insertion from the pin, flops and SRAM pins (clock report) | at most 380 ps | 288.7 to 332.2 ps (053) | 299.2 to 346.7 ps (047) |
| `clk` spread, SRAM pins counted | at most 60 ps | 43.5 ps (053) | 47.5 ps (047) |
| `axi_clk` insertion and spread | at most 450 ps, 60 ps | 304.0 to 312.6 ps, 8.6 ps (053) | 326.9 to 339.9 ps, 13.0 ps (047) |
| hold buffers, of the standard-cell area | under 3% | 5,167, 2.41% (053) | 3,189, 1.48% (047) |
| SLVT, of the standard cells (without spares) | at most 25% | 13.08% (13.41%) (053) | 19.05% (19.52%) (047) |
| static IR drop, VDD / VSS | under 2% | 1.33% / 1.18% (053) | 1.30% / 0.81% (040) |
| power at TT, workload | at most 226.0 mW | 224.56 mW (053) | 225.94 mW (047) |
| power of the standard cells | at most release 2.0's 32.74 mW | 31.37 mW, -4.2% (053) | 32.74 mW (047) |
| spare cells, of the standard-cell area | 1.0% to 2.0% | 2,136 cells in 89 groups, 1.519% (053) | 2,136 cells, 1.514%, 7 used (047) |
| register to a complete spare group | at most 30 um | 28.19 um worst, none beyond 30 um (053) | 40.37 um worst, 179 beyond 30 um (047) |
| scan chains | 12, shifted at 200 MHz | 12 of 1,634 or 1,635 flops, `BYPASS` among them (053) | the same, `BYPASS` in no chain (047) |
| routing layers | M1 to M7 signals, M8/M9 power | met (053, floorplan check) | met (047) |
| weighting, buffer read to output register | at most 10 cycles | 10 (053, bench) | 10 (047) |
| CRS symbol released within one symbol time | 71.4 us | 28,183 cycles, 19.1 us (053) | the same (047) |
| synthesized standard cells | about 78,000 | 73,295 at 677.9 ps (053) | 77,565 at 625.0 ps (047) |
| routed wire | | 769,234 um (053) | 784,389 um (047) |
| mutants caught, all / control logic | 85% / 70% | 30 of 30 / 18 of 20 (053) | 30 of 30 / 18 of 20 (047) |
| DRC, LVS, grid, routing | sign-off | pass (053) | pass (047) |

The limits are the specification's, release 3.0's in the locked
`signoff/datca_cim_compact.limits.toml`. Hold buffers under 3% and the
standard-cell power bound are the project's own targets. Clock, hold-buffer,
SLVT, spare, floorplan and standard-cell power figures are the project's own
checks (`make own-checks` and `make power-check`), each seen to fail on a bad
input; the rest are the sign-off command's. SRAM timing, power and IR drop
rest on the SRAMs' typical-only views and are estimates.

## Sign-off

Release 3.0 is **signed off** at 1.475 GHz on run 053's layout:
`signoff run --release` gave **SIGNOFF PASS** for
`signoff/datca_cim_compact.toml` in run 056 at the release commit ce94ec7
(29 passed, lock and record 20 of 20 among them; frozen, antenna, rebuilt,
levels and faults not applicable), after the `--record` run of run 053
passed. The standard-cell power check and every own check passed (run 053),
CI passed from a fresh clone in 15 minutes on 4 threads with the same
final DEF (run 055), and a clean clone's `make signoff` rebuilt that DEF byte
for byte and passed the sign-off and every own check (run 057). Releases 2.0 and 2.0.1 stay signed off on their own
layout and are rebuilt from their release commit (see Building).

Open items:

- The SRAM views are typical only. Timing derates them by 10% each way, but
  an SRAM's own setup and hold at SS and FF are not known (design review of
  the 1.6 GHz grade). The tightest hold in release 3.0 is into SRAM write
  data pins, kept at +5 ps by the last repair's margin.
- The `clk` spread, 43.5 ps, depends on where the tree builder puts the
  SRAM leaves: the same tree settings on release 2.0's netlist in the
  compact outline gave 58.1 ps (run 050). Every layout's clock report is
  read against the 60 ps limit.
- The static drop on VSS rose from 0.81% to 1.18% with the same power in
  15% less area, which leaves the chip 0.82% of the 2% for its own feed.
- The 1.6 GHz grade is not signed off on this layout.
- The bypass rules at the ports leave 15 elements after a change either
  way unless `dm_ready` stayed high, and two changes within 16 elements are
  not covered. The bench has no `CONTROL` write whose response falls within
  two `axi_clk` edges of an AXI reset, and its bypass run checks `ERASED`
  only against its own count. The top-level benches are locked for this
  release, so these gaps stay.
- The sign-off command's DRC runs on 139 of the die's 693 windows, the kit
  has no LVS deck, one RC set serves both corners, and power holds no
  glitch power. The supply-fault count of the flow's own report does not see
  a missing strap that leaves the grid connected.
- Control-logic mutants 96 and 104 (a pilot-store read flag stuck at 1, one
  bit of the estimator's update-pass select) survive the bench, and 100 and
  105 are set aside by the mutant check's rule (run 053, as in runs 043 and
  047). None of them changes a port or an AXI register under any input, as
  the verification document works through in "Mutants that no test can
  catch", so they stay there as misses.
- The metal-only flow has no change to carry yet. A throwaway patch
  (`PARAM` layout revision 1) ran through it on release 3.0's layout as a
  probe, with one spare, four nets rerouted and the proof EQUIVALENT (run
  058), but no metal-only change of release 3.0 has been signed off.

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
and coverage checks, the boundary bench in both simulators, release 3.0's
layout at full size through detailed routing and the last timing repair, a
check of the final report's slack, overflow, router markers, unrouted nets
and supply faults, the early sign-off run on the placed design, the
floorplan and scan-order check of the compact outline and of release 2.0's
outline (placed from the same netlist), the scan shift through every chain,
the spare check and the equivalence proof of the last netlist. In a fresh
clone of 47493db with an empty home folder it took 15 minutes on 4 threads
(11 steps passed), and its final DEF equalled the 8-thread build's (run 055).

`make signoff` builds release 3.0 to GDS and its hand-off views, runs the
sign-off of `signoff/datca_cim_compact.toml`, the standard-cell power check
and the own checks (scan shift through every chain, four-state reset, clock
report, SLVT share, floorplan, physical netlist, spare share and reach, and
the boundary bench). From a clean clone of the release commit it took 27
minutes with the sign-off run on 12 threads, rebuilt the final DEF byte for
byte and passed everything (run 057). Every result goes to `build/`, which
is not part of the repository; a stage runs again when the content of its inputs changes. The
layout stages repeat byte for byte at a fixed `THREADS` (8 for the signed-off
layout), and `SIGNOFF_THREADS` sets the sign-off run's threads.

Each outline has its own settings in `flow/outline/` (`OUTLINE=compact` by
default, `OUTLINE=release-2.0` for release 2.0's), read by the same stage
scripts. `make wide-floorplan-check` places release 2.0's outline from the
current netlist and checks it against that outline's targets.

A metal-only change on release 3.0 goes as patches into `eco/metal/`, which
is empty now, and is applied to a copy under `build/metal`. `make
metal-plan` maps it onto spare cells of the final layout, spare flops for new
registers included, `make metal-layout` rewires and routes it in up to four
repair rounds, `make metal-handoff` writes its views, and `make
metal-mask-diff` lists the GDS layers that differ.

Releases 2.0 and 2.0.1 are rebuilt from their release commit f759ad2, whose
Makefile builds both layouts and runs all four of their configurations
(`make signoff` in a clean clone, run 049), and release 2.0's final DEF
was rebuilt from that commit byte for byte again in run 054. In a clone at
f759ad2 inside the project folder, `signoff lock` now reads LOCK FAIL, with
2 of the 5 locked files missing or changed
(`signoff/datca_cim_compact.limits.toml` and `tb/datca_cim_tb.sv`), because
the lock follows release 3.0. Releases 1.1 to 1.3.1 are rebuilt from commit
480f1d0 (run 034), where the lock check fails the same way
(`doc/releases.rst` says how).
