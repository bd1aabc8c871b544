# Datca-CIM

Datca-CIM is the CRS interference-mitigation unit of a 5G modem's DSS
receiver. On carriers shared with LTE, it estimates the interference that
neighbor LTE cells' CRS tones put on NR data elements, from the raw FFT output
of four antennas, and scales down or erases the LLR weights of the elements
they hit before the demapper. It is one flat ASAP7 block, `datca_cim`, with
36 SRAM macros and about 74,000 synthesized standard cells at eight
estimator lanes. Release 3.0 is a compact derivative for a smaller slot in
the chip: the same function and throughput at the statement of work's
1.475 GHz (677.9 ps) in a die of 321.408 x 200.880 um, 15.2% smaller than
release 2.0's, with the weighting bypass of release 2.0.1 (`BYPASS`,
`CONTROL` bit 3) in the RTL. Release 3.1 is a new layout in the same outline
with four repairs of the sequencer and buffer (beats outside a carrier
symbol, a full segment queue, record retirement, a full record table),
`scan_en` timed in shift mode, and a router count that the last repair stage
no longer skips. Release 3.2 is a new layout in the same outline, with
release 3.1's pins, of one sequencer repair: only the first `fft_first` of a
CRS tag opens a record or counts in `SKIPPED`, even when the symbol's record
retires before its other carrier's first tone.

![Routed layout of datca_cim](doc/layout.png)

Release 3.2's routed layout, 321 x 201 um, drawn from its GDS of run 066 by
`scripts/layout_picture.py`: pilot-store SRAMs in blue in the west, the
power map in green in the middle, the equalizer buffer in orange in the
east, standard cells in grey by density, and signal routing faint. The
purple marks are the 91 spare groups. The channels between facing SRAMs are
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

Each figure names its run. Release 3.2's figures come from run 066 (its
layout, `signoff run --record`, the power check and the own checks), and
release 3.1's from run 062.

| target | limit | release 3.2 at 1.475 GHz | release 3.1 at 1.475 GHz |
|---|---|---|---|
| die | at most 64,727 um2, 1.59 to 1.61:1 | 321.408 x 200.880 um, 64,564 um2, 1.600:1 (066) | the same (062) |
| area saved against release 2.0 | 15% | 11,586 um2, 15.2% (066) | the same (062) |
| starting utilization | | 73.5% | 73.5% |
| clock periods, `clk` / `axi_clk` | | 677.9 / 1355.8 ps | 677.9 / 1355.8 ps |
| setup at SS with 5% OCV, functional mode | at least 0 | +28.1 ps (066) | +26.0 ps (062) |
| hold at FF, functional and shift | at least 0 | +4.6 ps at both (066) | +8.3 ps at both (062) |
| setup at SS, shift mode (200 MHz) | at least 0 | +568.3 ps, `scan_en` timed (066) | +349.6 ps (062) |
| `clk` insertion from the pin, flops and SRAM pins (clock report) | at most 380 ps | 287.5 to 331.0 ps (066) | 256.0 to 310.2 ps (062) |
| `clk` spread, SRAM pins counted | at most 60 ps | 43.5 ps (066) | 54.3 ps (062) |
| `axi_clk` insertion and spread | at most 450 ps, 60 ps | 299.0 to 304.5 ps, 5.5 ps (066) | 280.4 to 289.3 ps, 8.9 ps (062) |
| hold buffers, of the standard-cell area | under 3% | 4,191, 1.92% (066) | 5,191, 2.43% (062) |
| SLVT, of the standard cells (without spares) | at most 25% | 13.74% (14.09%) (066) | 14.18% (14.53%) (062) |
| static IR drop, VDD / VSS | under 2% | 1.57% / 1.30% (066) | 1.85% / 1.29% (062) |
| power at TT, workload | at most 226.0 mW | 225.79 mW (066) | 224.92 mW (062) |
| power of the standard cells | at most release 2.0's 32.74 mW | 32.60 mW, -0.4% (066) | 31.74 mW, -3.1% (062) |
| spare cells, of the standard-cell area | 1.0% to 2.0% | 2,184 cells in 91 groups, 1.524% (066) | 2,184 cells in 91 groups, 1.517% (062) |
| register to a complete spare group | at most 30 um | 28.27 um worst, none beyond 30 um (066) | 27.92 um worst (062) |
| scan chains | 12, shifted at 200 MHz | 12 of 1,689 or 1,690 flops (066) | the same (062) |
| pins | | release 3.1's positions, LEF byte for byte release 3.1's (066) | moved along their edges from release 3.0's (062) |
| routing layers | M1 to M7 signals, M8/M9 power | met (066, floorplan check) | met (062) |
| weighting, buffer read to output register | at most 10 cycles | 10 (066, bench) | 10 (062) |
| CRS symbol released within one symbol time | 71.4 us | 28,183 cycles, 19.1 us (066) | the same (062) |
| synthesized standard cells | about 78,000; at most 117,000 by the size check | 74,004 at 677.9 ps (066) | 74,378 (062) |
| routed wire | | 776,023 um (066) | 765,041 um (062) |
| mutants caught, all / control logic | 85% / 70% | 30 of 30 / 17 of 20 (066) | 30 of 30 / 17 of 20 (062) |
| DRC, LVS, grid, routing | sign-off | pass (066) | pass (062) |

The limits are the specification's, the compact derivative's in the locked
`signoff/datca_cim_compact.limits.toml`. Hold buffers under 3% and the
standard-cell power bound are the project's own targets. Clock, hold-buffer,
SLVT, spare, floorplan and standard-cell power figures are the project's own
checks (`make own-checks` and `make power-check`), each seen to fail on a bad
input; the rest are the sign-off command's. SRAM timing, power and IR drop
rest on the SRAMs' typical-only views and are estimates.

## Sign-off

Release 3.2 is **signed off** at 1.475 GHz on its own layout:
`signoff run --record` gave **SIGNOFF PASS** for
`signoff/datca_cim_compact.toml` in run 066 at commit f184b41 (28 passed;
frozen, antenna, rebuilt, levels, faults and record not applicable), on the
layout built from that commit. The standard-cell power check and every own
check passed (run 066), and CI passed from a fresh clone of f184b41 with an
empty home folder on 4 threads (run 067), and `signoff run --release` at
1a68af3 (tag v3.2) gave SIGNOFF PASS, 29 passed, lock and record 20 of 20
among them, in 33 minutes (run 068). Release 3.1 stays signed off on
run 062's layout (run 064, `--release`, at ec6d863), release 3.0 on run
053's (run 056, `--release`, at ce94ec7), under the shift constraints of
its time, and releases 2.0 and 2.0.1 on theirs; each is rebuilt from its
release commit (see Building).

Open items:

- A far mistag on the FFT side can stall the block until a core reset: a
  symbol tagged well ahead opens a record that is cut short and skipped, the
  next CRS record waits for it to retire, and no equalizer tag passes it
  (review of the sequencer repairs). Releases 3.1 and 3.2 do not change it.
- Power at TT is 225.79 mW against the 226.0 mW limit, and the standard
  cells' 32.60 mW is 0.4% under the project's bound of 32.74 mW (run 066).
  Both rose by 0.86 mW against release 3.1; the final DEF holds 1,377 clock
  buffers against release 3.1's 1,198, and the rise was not traced further,
  since release 3.1's power split was not kept. A later layout may cross
  either bound.
- Hold at FF is +4.6 ps (run 066), on a pilot-store SRAM's write data pin,
  where the SRAM's own hold is known only from its typical view. The last
  repair's 5 ps margin there is taken by the flow's timer, which read +5.69
  ps for the whole layout; the sign-off reads 1.1 ps less.
- `PARAM` reads 0x00003008 in releases 3.0, 3.1 and 3.2. The register has
  no field for a new layout of the same major release, so software cannot
  tell them apart.
- The worst VDD drop is 1.57% (VSS 1.30%), at a clock leaf buffer at the
  north edge, (209.6, 196.8) um (run 066). It meets the 2% limit and leaves
  the chip 0.43% on VDD.
- The SRAM views are typical only. Timing derates them by 10% each way, but
  an SRAM's own setup and hold at SS and FF are not known (design review of
  the 1.6 GHz grade), and the last repair keeps a 5 ps hold margin for the
  SRAM write data pins.
- The 1.6 GHz grade is not signed off on this outline.
- The top-level testbench counts every equalizer beat but an empty marker
  as an element when it times unity elements, so a case with dropped beats
  must keep that pairing off them (the `segments` run lowers `dm_ready` for
  a few cycles). The bypass rules at the ports leave 15 elements after a
  change either way unless `dm_ready` stayed high, two changes within 16
  elements are not covered, the bench has no `CONTROL` write whose response
  falls within two `axi_clk` edges of an AXI reset, and its bypass run checks
  `ERASED` only against its own count. The top-level benches are locked, so
  these gaps stay.
- When the last repair stage repairs, its incremental detailed route may
  report only the regions it routes again; whether markers elsewhere are
  counted was not checked (run 060). Release 3.2's stage made no repair.
- The sign-off command's DRC runs on 139 of the die's 693 windows, the kit
  has no LVS deck, one RC set serves both corners, and power holds no
  glitch power. The supply-fault count of the flow's own report does not see
  a missing strap that leaves the grid connected.
- Control-logic mutants 96, 103 and 111 (a pilot-store read flag stuck at
  1, one bit of the estimator's update-pass select, the reset term of a tap
  register's clock gate) survive the bench, and 100 is set aside by the
  mutant check's rule (run 066, as in run 062). None of them changes a port or an AXI
  register under any input, as the verification document works through in
  "Mutants that no test can catch", so they stay there as misses.
- A last read of release 3.2's RTL change found one flop that could be
  derived: the sequencer's `fft_seen` only says that a first tone has come
  since the core reset, since `fft_tag` has no reset and equal tags already
  imply a CRS symbol. Resetting `fft_tag` to a tag above 139 would replace
  it, at the cost of a reset on eight flops; it is kept, since changing it
  would need a new layout.
- The equalizer lag beyond which CRS symbols are skipped, about 5.7 symbol
  times at 8 lanes (the interface specification, Demapper stream), is
  derived from the rules and was not run.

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
and coverage checks, the boundary bench in both simulators, release 3.2's
layout at full size through detailed routing and the last timing repair, a
check of the final report's slack, overflow, router markers, unrouted nets
and supply faults, the early sign-off run on the placed design, the
floorplan and scan-order check of the compact outline and of release 2.0's
outline (placed from the same netlist), the scan shift through every chain,
the spare check and the equivalence proof of the last netlist. In a fresh
clone of f184b41 with an empty home folder it took 32 minutes on 4 threads
(11 steps passed), and its final DEF equalled the 6-thread build's signed-off
DEF byte for byte (run 067). The bench runs take under 2 minutes and the
mutant check about 12 of those minutes.

`make signoff` builds release 3.2 to GDS and its hand-off views, runs the
sign-off of `signoff/datca_cim_compact.toml`, the standard-cell power check
and the own checks (scan shift through every chain, four-state reset, clock
report, SLVT share, floorplan, physical netlist, spare share and reach, and
the boundary bench). For release 3.2 it ran as its parts (run 066): the
layout in 9 minutes on 6 threads to the last repair stage, 18 with the GDS
and the hand-off views, the sign-off in 46 minutes on 12. A clean clone's
`make signoff` of release 3.0's commit took 27 minutes and rebuilt that DEF
byte for byte (run 057); no clean clone of release 3.1 or 3.2 was run. Every result goes to `build/`, which
is not part of the repository; a stage runs again when the content of its inputs changes. The
layout stages repeat byte for byte at a fixed `THREADS` (8 for the signed-off
layout), and `SIGNOFF_THREADS` sets the sign-off run's threads.

Each outline has its own settings in `flow/outline/` (`OUTLINE=compact` by
default, `OUTLINE=release-2.0` for release 2.0's), read by the same stage
scripts. The compact outline holds every signal pin at release 3.1's
position from `flow/outline/compact_pins.csv`, that release's pin order;
release 2.0's outline leaves the pins to the pin placer. `make wide-floorplan-check` places release 2.0's outline from the
current netlist and checks it against that outline's targets.

A metal-only change goes as patches into `eco/metal/`, which is empty now,
and is applied to a copy under `build/metal`. Releases 3.1 and 3.2 need no
ECO or metal change, so these targets stay outside `make signoff` and CI;
they last ran at commit 48cbff8, on release 3.0's layout with a throwaway
patch (run 058). `make
metal-plan` maps it onto spare cells of the final layout, spare flops for new
registers included, `make metal-layout` rewires and routes it in up to four
repair rounds, `make metal-handoff` writes its views, and `make
metal-mask-diff` lists the GDS layers that differ.

Release 3.1 is rebuilt from its release commit ec6d863; CI in a clean
clone of d29a774, which differs from it only in documents and run records,
rebuilt its final DEF (run 063), and its locked files are the current
ones. Release 3.0 is rebuilt from its release commit ce94ec7 (run 057). Its
compact limits carry a cells setting of 156,000 where the lock now holds
78,000, so a lock check there must fail on that file (not run). Releases 2.0 and 2.0.1 are rebuilt from their release commit f759ad2, whose
Makefile builds both layouts and runs all four of their configurations
(`make signoff` in a clean clone, run 049), and release 2.0's final DEF
was rebuilt from that commit byte for byte again in run 054. In a clone at
f759ad2 inside the project folder, `signoff lock` now reads LOCK FAIL, with
2 of the 5 locked files missing or changed
(`signoff/datca_cim_compact.limits.toml` and `tb/datca_cim_tb.sv`), because
the lock follows the compact derivative. Releases 1.1 to 1.3.1 are rebuilt from commit
480f1d0 (run 034), where the lock check fails the same way
(`doc/releases.rst` says how).
